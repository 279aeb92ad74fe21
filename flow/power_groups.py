import argparse
import collections
import csv
import json
import pathlib

parser = argparse.ArgumentParser(description="Sign-off power by group")
parser.add_argument("run", type=pathlib.Path, help="the level's folder of a sign-off run, such as build/signoff/cac")
args = parser.parse_args()

figures = json.loads((args.run / "report.json").read_text())["figures"]
total = figures["power_mw"]
clock = figures["clock_power_mw"]
sequential = figures["sequential_power_mw"]
combinational = figures["combinational_power_mw"]
macros = figures["macro_power_mw"]

# SRAM power from their own Liberty tables, by macro
sram = collections.Counter()
count = collections.Counter()
with open(args.run / "power" / "instances.tsv", newline="") as table:
    for row in csv.DictReader(table, delimiter="\t"):
        if row["cell"].startswith("fake"):
            sram[row["cell"]] += float(row["total_w"]) * 1e3
            count[row["cell"]] += 1
if not sram:
    raise SystemExit("power_groups: no SRAM instance in the power table")
liberty = sum(sram.values())

# The rest of the macro group is the specification's SRAM estimates, which the sign-off run adds on top.
estimates = macros - liberty
cells = clock + sequential + combinational
if abs(cells + macros - total) > 0.01:
    raise SystemExit(f"power_groups: the groups add to {cells + macros:.2f} mW, not the total {total:.2f} mW")

print(f"standard cells: {cells:.2f} mW (clock network {clock:.2f}, flops {sequential:.2f}, other logic {combinational:.2f})")
parts = ", ".join(f"{count[cell]} x {cell} {power:.2f}" for cell, power in sorted(sram.items()))
print(f"SRAMs by their Liberty tables (est.): {liberty:.2f} mW ({parts})")
print(f"SRAMs by the specification's estimates (est.): {estimates:.2f} mW")
print(f"sign-off total (est.): {total:.2f} mW = standard cells + both SRAM figures")
print(f"block with the Liberty SRAM figure (est.): {cells + liberty:.2f} mW; with the estimates (est.): {cells + estimates:.2f} mW")
