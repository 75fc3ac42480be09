#!/usr/bin/env python3
# Sign-off configuration for an early run on this flow's files

import pathlib
import re
import sys


def main():
    source, target, netlist, tech_lef = sys.argv[1:5]
    text = pathlib.Path(source).read_text()
    if not re.search(r'^synth = ".*"$', text, flags=re.MULTILINE):
        sys.exit(f"early_config: {source} names no synthesized netlist")
    text = re.sub(r'^synth = ".*"$', f'synth = "{netlist}"', text, flags=re.MULTILINE)
    text, count = re.subn(r'^lef = \["[^"]*tech[^"]*\.lef"', f'lef = ["{tech_lef}"', text, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"early_config: {source} has no technology LEF to point at {tech_lef}")
    out = pathlib.Path(target)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"early_config: wrote {out} with synth {netlist} and technology {tech_lef}")


if __name__ == "__main__":
    main()
