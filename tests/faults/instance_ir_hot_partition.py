# deliberate test bug: the VDD pin of partition 3 at 45 mV below the supply in the top's IR run
import sys
from pathlib import Path

path = Path("build/signoff/armyworm_me/ir/VDD.voltage.csv")
lines = path.read_text().splitlines(keepends=True)
planted = 0
for index, line in enumerate(lines):
    if line.startswith("g_partition\\[3\\].u_partition,VDD,"):
        lines[index] = line.rsplit(",", 1)[0] + ",0.655000\n"
        planted += 1
if planted == 0:
    sys.exit(f"no VDD row of partition 3 in {path}")
path.write_text("".join(lines))
print(f"partition 3 VDD set to 0.655 V in {path}")
