import csv
import sys

schedule_path, measured_path = sys.argv[1:3]

measured = {}
with open(measured_path) as source:
    for line in source:
        if line.strip():
            group, low, high = line.strip().split(",")
            measured[group] = (low, high)

with open(schedule_path, newline="") as source:
    rows = list(csv.reader(source))
header = rows[0]
if header != ["group", "members", "planned_latency_ns", "measured_min_ns", "measured_max_ns", "reason"]:
    sys.exit(f"FAIL: {schedule_path}: unexpected header {header}")

for row in rows[1:]:
    if row[0] not in measured:
        sys.exit(f"FAIL: no measured latency for group {row[0]}")
    row[3:5] = measured.pop(row[0])
if measured:
    sys.exit(f"FAIL: measured groups not in the schedule: {' '.join(measured)}")

with open(schedule_path, "w", newline="") as output:
    csv.writer(output, lineterminator="\n").writerows(rows)
