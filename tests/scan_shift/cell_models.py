#!/usr/bin/env python3
"""Write simulation models of the ASAP7 cells under their RVT, LVT and SLVT names."""
import re
import sys
from pathlib import Path

kit = Path(sys.argv[1])
output = Path(sys.argv[2])

primitives = {}
modules = []
for path in sorted(kit.glob("asap7sc7p5t_*.v")) + [kit / "empty.v"]:
    text = path.read_text()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    # the kit models only the RVT cells, whose function the LVT and SLVT cells share
    modules += re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M)

with output.open("w") as stream:
    stream.write("`timescale 1ns/1ps\n\n")
    for body in primitives.values():
        stream.write(body + "\n\n")
    for body in modules:
        for flavour in ("R", "L", "SL"):
            stream.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body, count=1) + "\n\n")

print(f"{len(modules)} cells in three flavours and {len(primitives)} primitives written to {output}")
