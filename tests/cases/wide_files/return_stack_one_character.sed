# ============================================================================
# return_stack_one_character.sed
# Return stack restore pointer off by one
# ============================================================================

s/pointer <= restore_pointer - 4'd1;/pointer <= restore_pointer - 4'd2;/
