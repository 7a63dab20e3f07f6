# ============================================================================
# ifu.fix.toml
# Crossing added by the fixes of release 1.9
# ============================================================================

# A counter read that the core side did not take is marked a cycle before
# its acknowledge toggles, as the held value is.
[[crossing]]
scheme = "qualified"
from   = ["u_ahb_registers.counter_dropped"]
reason = "the mark of a dropped counter read is stable before the acknowledge toggles, and the bus side reads it only on the synchronised acknowledge"
