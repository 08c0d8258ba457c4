#!/usr/bin/env python3
# make writes NAME.time beside each stage log with GNU time's "%e %M":
# seconds, then the peak resident kilobytes of the largest process
import pathlib
import sys

rows = []
for folder in sys.argv[1:]:
    level = pathlib.Path(folder).parent.name
    for path in sorted(pathlib.Path(folder).glob("*.time")):
        fields = path.read_text().split()
        if len(fields) < 2:
            sys.exit(f"{path}: no time line (the stage was stopped)")
        seconds, kilobytes = float(fields[-2]), int(fields[-1])
        failed = "non-zero status" in path.read_text()
        rows.append((level, path.stem + (" (failed)" if failed else ""), seconds / 60, kilobytes / 1048576))

if not rows:
    sys.exit("no .time files found")

header = ("level", "stage", "wall (min)", "peak (GB)")
lines = [header] + [(level, stage, f"{minutes:.1f}", f"{gigabytes:.1f}") for level, stage, minutes, gigabytes in rows]
widths = [max(len(line[column]) for line in lines) for column in range(4)]
rule = "  ".join("=" * width for width in widths)
print(rule)
for index, line in enumerate(lines):
    print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    if index == 0:
        print(rule)
print(rule)
print(f"\ntotal wall time of the stages listed: {sum(row[2] for row in rows) / 60:.2f} h")
