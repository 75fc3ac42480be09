#!/usr/bin/env python3
"""Control mutants: plant one fault at a time in copies of the control RTL and expect the bench to fail."""
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
WORK = pathlib.Path(os.environ.get("MUTANT_DIR", ROOT / "build" / "control" / "mutants"))
SOURCES = ["iad_pkg.sv", "iad_sram_256x128.sv", "iad_grid_writer.sv", "iad_grid_store.sv",
           "iad_descriptor_queue.sv", "iad_re_fetch.sv", "iad_scheduler.sv", "iad_clock_gate.sv", "iad_llr_packer.sv"]

# file, original text, faulty text, what it breaks
MUTANTS = [
    ("iad_scheduler.sv", "low_d = (ok[0] & (~ok[1] | (far[0] <= far[1]))) ? 2'd0 : 2'd1;",
     "low_d = (ok[0] & (~ok[1] | (far[0] < far[1]))) ? 2'd0 : 2'd1;", "later DMRS on a tie"),
    ("iad_grid_writer.sv", "      ready <= ~hazard;", "      ready <= 1'b1;", "no hold"),
    ("iad_scheduler.sv", "drop_count <= drop_count + 16'd1;", "drop_count <= drop_count;", "drops not counted"),
    ("iad_re_fetch.sv", "gap <= cycles - 10'd1;", "gap <= cycles - 10'd2;", "RE every T-1 cycles"),
    ("iad_descriptor_queue.sv", "ready_port <= ~fill_next[ENTRIES] & ~(fill_next[ENTRIES-1] & port_held_next);",
     "ready_port <= 1'b1;", "queue overfills"),
    ("iad_scheduler.sv", "release_due <= release_high == cfg.release_wait;", "release_due <= 1'b1;",
     "slot closes at once"),
    ("iad_re_fetch.sv", "int_dmrs = in_int & shared & ~(in_int_pscch & early);",
     "int_dmrs = in_int & shared;", "interferer PSCCH kept"),
    ("iad_re_fetch.sv", "c.fold = int_dmrs & in_int_pscch & pscch_symbol;", "c.fold = 1'b0;",
     "interferer PSCCH not folded"),
    ("iad_re_fetch.sv", "shared = in_des_pscch ? shared_in : shared_out;", "shared = 1'b1;",
     "interferer estimate of a symbol not shared"),
    ("iad_scheduler.sv", "c3_shared_out <= c1_shared[c2_des_out.d];", "c3_shared_out <= c1_shared[c2_des_in.d];",
     "shared flag from the symbol of the PSCCH RBs"),
    ("iad_re_fetch.sv", "ch_rd_int_d <= choice.des_d;", "ch_rd_int_d <= 2'd0;", "interferer read at d = 0"),
    ("iad_scheduler.sv", "c2_need_des_in <= (des_pscch_length != 6'd0) & ~c1_pscch_sym;",
     "c2_need_des_in <= 1'b0;", "PSCCH-RB estimate skipped"),
    ("iad_grid_writer.sv", "      end else if (beat & beat_first & (tag_slot[l] == beat_slot)) begin",
     "      end else if (1'b0) begin", "old tags of a slot kept"),
    ("iad_re_fetch.sv", "issue = head_complete & (credits != 5'd0) & gap_zero;",
     "issue = head_complete & gap_zero;", "credits ignored"),
    ("iad_grid_store.sv", "assign b_rd_gnt = b_rd_req & b_base_ok & ~a_rd_req & ~b_hits_write;",
     "assign b_rd_gnt = b_rd_req & b_base_ok & ~a_rd_req;", "reader beats the writer"),
    ("iad_scheduler.sv", "last_sym <= cfg.pssch_len - (head.psfch ? 4'd3 : 4'd0);",
     "last_sym <= cfg.pssch_len;", "PSFCH ignored"),
    ("iad_re_fetch.sv", "channel_write_slot <= channel_write_slot ^ (ch_rd_valid & channel_group);",
     "channel_write_slot <= channel_write_slot ^ ch_rd_valid;", "channel words kept per pair"),
    ("iad_re_fetch.sv", "side_new_rb[side_pointer] <= pair_in_rb == 3'd0;", "side_new_rb[side_pointer] <= fresh_span;",
     "covariance kept per span"),
    ("iad_llr_packer.sv", "assign head_last = last_queued && (write_pointer == read_pointer + 5'd1);",
     "assign head_last = last_queued;", "last mark taken early"),
    ("iad_llr_packer.sv", "next_partial[k] = (spill | ~below_fill[k]) ? rotated[k] : partial[k];",
     "next_partial[k] = spill ? rotated[k] : partial[k];", "partial beat loses the record"),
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
        environment = dict(os.environ, RTL_DIR=str(directory / "rtl"), OUT_DIR=str(directory / "run"), SEEDS="1")
        result = subprocess.run([str(ROOT / "tests" / "unit" / "control" / "run.sh")], env=environment,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
        failed_run = result.returncode != 0 and re.search(r"^\d+ passed, [1-9]\d* failed$", result.stdout, re.M)
        if failed_run:
            caught += 1
            first = next((line for line in result.stdout.splitlines() if "ERROR" in line), "failed")
            print(f"mutant '{what}': caught ({first.strip()[:110]})", flush=True)
        else:
            missed += 1
            print(f"mutant '{what}': MISSED", flush=True)
    print(f"{caught} caught, {missed} missed")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
