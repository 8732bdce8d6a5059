import sys

source, change, target = sys.argv[1:]
lines = open(source).read().splitlines(keepends=True)
logic = [index for index, line in enumerate(lines) if index > 0 and not line.split("\t")[1].startswith(("FILLER", "TAPCELL"))]
if not logic:
    raise SystemExit(f"spoil_power_table: no logic cell rows in {source}")

# middle logic row
index = logic[len(logic) // 2]
if change == "garble":
    fields = lines[index].rstrip("\n").split("\t")
    fields[4] = "x"
    lines[index] = "\t".join(fields) + "\n"
elif change == "drop":
    del lines[index]
else:
    raise SystemExit(f"spoil_power_table: change is garble or drop, not {change}")
open(target, "w").writelines(lines)
