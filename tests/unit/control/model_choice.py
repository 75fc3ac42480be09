#!/usr/bin/env python3
"""Interferer estimate choice of the bench's REs against the reference model.

The bench writes each transmission's configuration and descriptor and, for every RE issued, whether the RE carries
an interferer estimate and its fold flag. The model detects the same transmissions on a random grid, where every
estimate that it takes is nonzero, and the two lists must agree RE by RE.
"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import iad_model  # noqa: E402


def random_grid(slot, seed):
    rng = random.Random(seed)
    grid = iad_model.SlotGrid(slot)
    grid.values = {l: [tuple((rng.randint(-8000, 8000), rng.randint(-8000, 8000)) for _ in range(2))
                       for _ in range(iad_model.SUBCARRIERS)] for l in range(1, 13)}
    return grid


def read_log(path):
    transmissions = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "tx":
            transmissions.append({"cfg": int(words[1], 16), "desc": int(words[2], 16), "loose": words[3] == "1",
                                  "res": []})
        elif words[0] == "re":
            if not transmissions:
                raise ValueError("an RE before any transmission")
            transmissions[-1]["res"].append((int(words[1]), int(words[2])))
        else:
            raise ValueError(f"unparsed line: {line}")
    return transmissions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--show", type=int, default=5)
    args = parser.parse_args()
    transmissions = read_log(args.log)
    if not transmissions:
        print("FAIL: no transmission in the log")
        return 1
    checked = 0
    skipped = 0
    undefined = 0
    failed = 0
    counted = {"estimate": 0, "fold": 0, "zero": 0}
    for index, tx in enumerate(transmissions):
        if tx["loose"]:
            skipped += 1
            continue
        config = iad_model.unpack_fields(iad_model.CFG_FIELDS, tx["cfg"])
        for k in range(4):
            config[f"pattern{k}"] <<= 1
        desc = iad_model.unpack_desc(tx["desc"])
        try:
            res = iad_model.detect_transmission(config, desc, random_grid(desc["slot"], index), lanes=16)
        except ValueError as error:
            # The specification leaves such LLRs undefined: a pattern with no DMRS symbol after PSCCH_SYM.
            if "no DMRS symbol" not in str(error):
                raise
            undefined += 1
            print(f"transmission {index} left out, the model refuses it ({error}): {desc}")
            continue
        want = [(int(re["hi0"] != (0, 0) or re["hi1"] != (0, 0)), re["fold"]) for re in res]
        for estimate, fold in want:
            counted["estimate" if estimate else "zero"] += 1
            counted["fold"] += fold
        checked += 1
        if want != tx["res"]:
            failed += 1
            if failed <= args.show:
                print(f"FAIL transmission {index} ({desc}): {len(tx['res'])} REs from the bench, {len(want)} from "
                      f"the model")
                for number, (got, expected) in enumerate(zip(tx["res"], want)):
                    if got != expected:
                        re = res[number]
                        print(f"  RE {number} symbol {re['symbol']} subcarrier {re['subcarrier']}: bench "
                              f"(estimate, fold) {got}, model {expected}")
                        break
    print(f"{checked} transmissions checked against the model, {skipped} cut short and {undefined} without a DMRS "
          f"symbol for the PSCCH RBs left out, {failed} differ; "
          f"model REs with an estimate {counted['estimate']}, without {counted['zero']}, folded {counted['fold']}")
    return 1 if failed or checked == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
