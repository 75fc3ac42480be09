#!/usr/bin/env python3
"""Ring mutants: plant one fault at a time in copies of the ring RTL and expect the bench to fail."""
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
WORK = ROOT / "build" / "ring" / "mutants"
SOURCES = ["iad_pkg.sv", "iad_sync.sv", "iad_reset_sync.sv", "iad_ring_node.sv", "iad_config_sync.sv"]

# file, original text, faulty text, what it breaks
MUTANTS = [
    ("iad_config_sync.sv", "assign take = cfg_req_sync & ~cfg_ack & sched_idle;",
     "assign take = cfg_req_sync & ~cfg_ack;", "applies while busy"),
    ("iad_ring_node.sv", "pending <= committed;", "pending <= 1'b0;", "no resend after a core reset"),
    ("iad_config_sync.sv", "    if (handshake_rst) begin\n      cfg_valid <= 1'b0;",
     "    if (rst) begin\n      cfg_valid <= 1'b0;", "ring reset keeps cfg_valid"),
    ("iad_ring_node.sv", "cfg_data <= snapshot;", "cfg_data <= working;", "sends working registers"),
    ("iad_ring_node.sv", "assign handshake_rst = rst | core_rst;", "assign handshake_rst = rst;",
     "ring ignores a core reset"),
    ("iad_config_sync.sv", "    end else if (ring_rst) begin\n      status_fresh <= 1'b1;",
     "    end else if (ring_rst) begin\n      status_fresh <= 1'b0;", "count not resent after a ring reset"),
    ("iad_ring_node.sv", "ADDR_PATTERN2:     read_value[12:1] = working.pattern2;",
     "ADDR_PATTERN2:     read_value[11:0] = working.pattern2;", "pattern read misaligned"),
    ("iad_ring_node.sv", "header_ours <= (ring_in_data[14:8] == NODE);",
     "header_ours <= (ring_in_data[13:8] == NODE[5:0]);", "foreign frames taken"),
    ("iad_ring_node.sv", "core_holds <= ~pending;", "core_holds <= 1'b1;", "COMMIT status wrong"),
    ("iad_config_sync.sv", "    end else if (~cfg_req_sync) begin\n      cfg_ack <= 1'b0;",
     "    end else if (cfg_req_sync) begin\n      cfg_ack <= 1'b0;", "acknowledge never falls"),
    ("iad_ring_node.sv", "      ring_out_data <= ring_in_data;", "      ring_out_data <= ring_in_data ^ 16'h0100;",
     "passed word altered"),
]


def main():
    caught = 0
    missed = 0
    for file, original, faulty, what in MUTANTS:
        directory = WORK / what.replace(" ", "_")
        shutil.rmtree(directory, ignore_errors=True)
        (directory / "rtl").mkdir(parents=True)
        for name in SOURCES:
            shutil.copy(ROOT / "rtl" / name, directory / "rtl" / name)
        target = directory / "rtl" / file
        text = target.read_text()
        if text.count(original) != 1:
            print(f"mutant '{what}': the fault did not apply", flush=True)
            missed += 1
            continue
        target.write_text(text.replace(original, faulty))
        print(f"mutant '{what}'", flush=True)
        environment = {"RTL_DIR": str(directory / "rtl"), "OUT_DIR": str(directory / "run"), "SEEDS": "1"}
        run = subprocess.run([str(ROOT / "tests/unit/ring/run.sh")], env={**os.environ, **environment},
                             capture_output=True, text=True)
        (directory / "run.log").write_text(run.stdout + run.stderr)
        if run.returncode == 0:
            print("  missed: the bench passed", flush=True)
            missed += 1
        else:
            first = next((line for line in run.stdout.splitlines() if "ERROR" in line), "bench failed")
            print(f"  caught: {first}", flush=True)
            caught += 1
    print(f"{caught} passed, {missed} failed")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
