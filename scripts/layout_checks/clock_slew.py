# Clock-path slew against the SDCs' limits

import argparse
import os
import re
import subprocess
import sys

from layout_files import CannotRun, need_file, run_check


def commands(path):
    """SDC commands of a file, with continued lines joined and comments dropped."""
    text = re.sub(r"\\\n", " ", open(path).read())
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", nargs=2, action="append", metavar=("NAME", "SDC"), required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--out", required=True, help="folder for the timer's logs")
    args = parser.parse_args()
    tag = "clock_slew"

    def body():
        # Look for clock-path limits in each mode's SDC
        limited = []
        for mode, sdc in args.mode:
            need_file(sdc, "SDC")
            found = [line for line in commands(sdc) if line.startswith("set_max_transition") and "-clock_path" in line.split()]
            for line in found:
                print(f"{tag}: {mode}: {sdc} sets {line}")
            if found:
                limited.append((mode, sdc))
            else:
                print(f"{tag}: {mode}: {sdc} sets no clock-path transition limit")
        if not limited:
            print(f"{tag}: PASS no SDC sets a clock-path transition limit (set_max_transition -clock_path), "
                  f"so no clock slew is measured")
            return True

        # Measure each limited mode at each corner
        os.makedirs(args.out, exist_ok=True)
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_slew.tcl")
        environment = dict(os.environ)
        passed = True
        for mode, sdc in limited:
            for corner in args.corners:
                log = os.path.join(args.out, f"clock_slew_{mode}_{corner}.log")
                print(f"{tag}: measuring {mode} at {corner}, log {log}", flush=True)
                environment.update({"CHECK_SDC": sdc, "CHECK_MODE": mode, "CHECK_CORNER": corner})
                with open(log, "w") as handle:
                    result = subprocess.run(["openroad", "-no_init", "-exit", script], env=environment,
                                            stdout=handle, stderr=subprocess.STDOUT)
                lines = [line.rstrip() for line in open(log) if line.startswith(f"{tag}:")]
                for line in lines:
                    print(line)
                if result.returncode not in (0, 1) or not any(re.match(rf"{tag}: (PASS|FAIL) ", l) for l in lines):
                    raise CannotRun(f"the timer ended with code {result.returncode} for {mode} at {corner}; see {log}")
                passed = passed and result.returncode == 0
        print(f"{tag}: {'PASS' if passed else 'FAIL'} clock-path slew in {len(limited)} limited modes at "
              f"{', '.join(args.corners)}")
        return passed

    run_check(tag, body)


if __name__ == "__main__":
    main()
