#!/usr/bin/env python3
# ============================================================================
# eco_except.py
# Frozen-check exceptions of the ECO from its patch report
# ============================================================================

import argparse
import re
import sys


def listed_in_patch(report_path):
    names = []
    with open(report_path) as stream:
        text = stream.read()
    if "ECO PATCH PASS" not in text:
        raise SystemExit(f"eco_except: {report_path} holds no passed patch")
    for kind, name in re.findall(r"^    (removed|flop)\s+(\S+)", text, re.M):
        names.append(name.replace("\\", ""))
    return sorted(names)


def main():
    parser = argparse.ArgumentParser(description="compares or writes the frozen exceptions of the ECO")
    parser.add_argument("--report", required=True, nargs="+",
                        help="the patch report, and those of the earlier ECOs that the start carries")
    parser.add_argument("--config", required=True, help="the ECO's sign-off configuration")
    parser.add_argument("--write", action="store_true", help="write the list into the configuration")
    arguments = parser.parse_args()

    wanted = sorted({name for report in arguments.report for name in listed_in_patch(report)})
    with open(arguments.config) as stream:
        config = stream.read()
    pattern = re.compile(r"^except\s*=\s*\[(.*?)\]", re.M | re.S)
    found = pattern.search(config)
    if arguments.write:
        text = "except = [\n" + "".join(f'    "{name}",\n' for name in wanted) + "]"
        if found:
            config = config[:found.start()] + text + config[found.end():]
        else:
            config = config.replace("\n[frozen]\n", "\n[frozen]\n" + text + "\n", 1)
        with open(arguments.config, "w") as stream:
            stream.write(config)
        print(f"eco_except: {len(wanted)} names written to {arguments.config}")
        return 0
    listed = sorted(re.findall(r'"([^"]+)"', found.group(1))) if found else []
    missing = sorted(set(wanted) - set(listed))
    extra = sorted(set(listed) - set(wanted))
    for name in missing:
        print(f"not listed: {name}")
    for name in extra:
        print(f"listed, but the patch neither removes nor adds it: {name}")
    verdict = "PASS" if not missing and not extra else "FAIL"
    print(f"CHECK eco_except {verdict} {len(missing) + len(extra)} 0")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
