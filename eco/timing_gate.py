import re
import sys
from pathlib import Path

# the routed ECO database against every grade, mode and corner of the final reports: a negative or missing slack,
# an unread line or an electrical violation stops the ECO before its GDS
ROW = re.compile(r"^(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)$")

failures = 0
rows = 0
for summary in sys.argv[1:]:
    path = Path(summary)
    if not path.is_file():
        print(f"FAIL  {summary}: missing")
        failures += 1
        continue
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["clock", "setup_wns", "setup_tns", "hold_wns"] or len(lines) < 2:
        print(f"FAIL  {summary}: no slack table")
        failures += 1
        continue
    for line in lines[1:]:
        match = ROW.match(line.strip())
        if not match:
            print(f"FAIL  {summary}: unread line '{line}'")
            failures += 1
            continue
        rows += 1
        clock, setup, _, hold = match.groups()
        verdict = "ok  " if float(setup) >= 0 and float(hold) >= 0 else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print(f"{verdict}  {path.parent.name:9s} {path.stem:32s} {clock:9s} setup {setup:>8s} hold {hold:>7s}")
    electrical = path.with_suffix(".electrical.rpt")
    if not electrical.is_file():
        print(f"FAIL  {electrical}: missing")
        failures += 1
    elif electrical.read_text().strip():
        print(f"FAIL  {electrical}: slew, capacitance or fanout violations")
        failures += 1

print(f"{rows} clock rows read, {failures} failures")
sys.exit(1 if failures or not rows else 0)
