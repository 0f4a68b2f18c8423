#!/usr/bin/env python3
# =============================================================================
# bench_failed.py : a planted fault must fail the testbench
# =============================================================================

import json
import sys

name, path = sys.argv[1], sys.argv[2]
try:
    report = json.load(open(path))
except (OSError, ValueError) as error:
    sys.exit(f"revf-planted-faults: {name}: no sign-off report ({error})")

checks = report["checks"]
for check in ("lock", "design"):
    if checks.get(check, {}).get("status") != "pass":
        sys.exit(f"revf-planted-faults: {name}: {check} did not pass, so the bench result says nothing")

runs = [item for item in checks.get("bench", {}).get("items", []) if item["name"].startswith("run/")]
failed = [item for item in runs if item["status"] != "pass"]
if not runs or not failed:
    sys.exit(f"revf-planted-faults: {name}: all {len(runs)} testbench runs passed")

# Runs in failure
for item in failed:
    print(f"revf-planted-faults: {name}: {item['name']} {item['text'].split('; see ')[0]}")
fired = sum("clock stopped" in item["text"] for item in failed)
print(f"revf-planted-faults: {name} fails {len(failed)} of {len(runs)} runs, "
      f"{fired} of them on the port clock assertion, as it must")
