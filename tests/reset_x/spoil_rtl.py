# RTL with one reset taken out, for the reset check's self-test

import sys

source, output = sys.argv[1:3]
lines = open(source).read().splitlines(keepends=True)

# Drop the packer's reset of its output valid register
matches = [i for i, line in enumerate(lines) if line.strip() == "llr_valid <= 1'b0;"]
if len(matches) != 1:
    sys.exit(f"spoil: expected one reset of llr_valid in {source}, found {len(matches)}")
del lines[matches[0]]
open(output, "w").write("".join(lines))
print(f"spoil: line {matches[0] + 1} of {source} removed, the reset of llr_valid")
