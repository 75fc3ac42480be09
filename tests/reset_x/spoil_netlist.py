# Netlist with one register cut off from its reset, for the reset check's self-test

import re
import sys

source, output = sys.argv[1:3]
text = open(source).read()

# Feed the packer's output valid flop from its own output, so nothing clears it
flops = list(re.finditer(r"\s\\\S*u_packer\.llr_valid\$\S*\s+\((.*?)\);", text, re.S))
if len(flops) != 1:
    sys.exit(f"spoil: expected one llr_valid flop of the packer in {source}, found {len(flops)}")
flop = flops[0]
pins = flop.group(1)
own_output = re.search(r"\.QN\((.*?)\)", pins).group(1)
spoiled = re.sub(r"\.D\((.*?)\)", f".D({own_output})", pins, count=1)
open(output, "w").write(text[:flop.start(1)] + spoiled + text[flop.end(1):])
name = flop.group(0).split()[0][1:]
print(f"spoil: {name} takes its D from its own QN ({own_output})")
