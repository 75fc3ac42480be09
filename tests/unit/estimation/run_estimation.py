#!/usr/bin/env python3
"""Random channel and covariance estimation jobs through the RTL, checked word by word."""

import argparse
import cmath
import math
import pathlib
import random
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(HERE))

import ref_estimation as ref  # noqa: E402

RTL = [
    "rtl/iad_dmrs_jump_pkg.sv",
    "rtl/iad_dmrs_sequence.sv",
    "rtl/iad_sram_256x128.sv",
    "rtl/iad_sram_256x64.sv",
    "rtl/iad_clock_gate.sv",
    "tb/cells/ICGx1_ASAP7_75t_L.v",
    "tb/models/fakeram_256x128.v",
    "tb/models/fakeram_256x64.v",
    "rtl/iad_channel_estimator.sv",
    "rtl/iad_covariance.sv",
    "tests/unit/estimation/tb_estimation.sv",
]


def build(build_dir, source_root):
    obj = build_dir / "obj"
    cmd = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "tb", "-Wno-fatal", "-Wno-lint",
           "-Wno-style", "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique", "-Mdir", str(obj)] + [str(source_root / f) for f in RTL]
    print("building the bench:", " ".join(cmd[:6]), "...")
    subprocess.run(cmd, check=True, cwd=ROOT, stdout=subprocess.DEVNULL)
    return obj / "Vtb"


def complex_gauss(rng, sigma):
    return (round(rng.gauss(0, sigma)), round(rng.gauss(0, sigma)))


def clip16(v):
    return max(-32768, min(32767, v))


def make_grid(rng, symbol_ids, int_ids=None):
    """Grid words [(sym-1)*306 + p] with a random kind of content per symbol."""
    grid = [0] * (12 * 306)
    kinds = {}
    for sym in range(1, 13):
        kinds_here = ["random", "extreme", "dmrs", "dmrs", "dmrs_strong", "dmrs_quiet", "data_strong", "data_strong"]
        if int_ids is not None:
            kinds_here += ["shared", "shared", "shared_strong"]
        kind = rng.choice(kinds_here)
        kinds[sym] = kind
        slot, nid, two_layers = symbol_ids[sym]
        s = ref.dmrs(slot, sym, nid)
        sigma = {"dmrs_strong": 9000, "dmrs_quiet": 46}.get(kind, 1448)
        noise_sigma = 2 if kind == "dmrs_quiet" else 40
        h0 = [complex_gauss(rng, sigma) for _ in range(2)]
        h1 = [complex_gauss(rng, sigma) for _ in range(2)] if two_layers else [(0, 0), (0, 0)]
        drift = [complex_gauss(rng, 20) for _ in range(2)]

        # Interferer data near full scale leaves the residual up to the 16-bit clamp, at a level set per RB
        if kind == "data_strong":
            levels = [rng.uniform(6000, 48000) for _ in range(51)]
            gains = [rng.uniform(0.7, 1) * cmath.exp(2j * math.pi * rng.random()) for _ in range(2)]
            points = rng.choice([(-1, 1), (-3, -1, 1, 3)])

            # On half of them the data is the desired DMRS with a sign that alternates within each pair of pairs.
            # A one-layer estimate then cancels it, so the residual stays at the clamp and the accumulators reach
            # their top bits.
            hidden = rng.random() < 0.5
            if hidden:
                gains = [1j ** rng.randrange(4) for _ in range(2)]
                signs = [rng.choice((-1, 1)) for _ in range(153)]

        # A shared symbol also carries an interferer's DMRS, of equal power or 6 dB above
        if kind.startswith("shared"):
            s_int = ref.dmrs(slot, sym, int_ids[sym])
            hi = [complex_gauss(rng, 2 * sigma if kind == "shared_strong" else sigma) for _ in range(2)]
        for p in range(306):
            fields = []
            if kind == "data_strong" and hidden:
                symbol = complex(*s[p]) * signs[p // 2] * (-1) ** p * levels[p // 6]
            elif kind == "data_strong":
                symbol = complex(rng.choice(points), rng.choice(points)) * levels[p // 6] / points[-1]
            for a in range(2):
                if kind == "random":
                    fields.append((rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)))
                elif kind == "extreme":
                    fields.append((rng.choice([-32768, 32767, -32767, 0, 1, -1]), rng.choice([-32768, 32767, -32767, 0, 1, -1])))
                else:
                    w = -1 if p & 1 else 1
                    x = (h0[a][0] + drift[a][0] * p // 16 + w * h1[a][0], h0[a][1] + drift[a][1] * p // 16 + w * h1[a][1])
                    t = ref.mul(x, s[p])
                    if kind.startswith("shared"):
                        ti = ref.mul(hi[a], s_int[p])
                        t = (t[0] + ti[0], t[1] + ti[1])
                    if kind == "data_strong":
                        data = symbol * gains[a]
                        t = (t[0] + round(data.real), t[1] + round(data.imag))
                    noise = complex_gauss(rng, noise_sigma)
                    fields.append((clip16(t[0] + noise[0]), clip16(t[1] + noise[1])))
            for a in range(2):
                fields.append((rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)))
            grid[(sym - 1) * 306 + p] = ref.pack(fields)
    return grid, kinds


def random_span(rng):
    roll = rng.random()
    if roll < 0.1:
        return 0, 51
    if roll < 0.15:
        rb_lo = rng.randrange(52)
        return rb_lo, rb_lo
    if roll < 0.25:
        rb_lo = rng.choice([0, 50, rng.randrange(51)])
        return rb_lo, rb_lo + 1
    rb_lo = rng.randrange(51)
    return rb_lo, rng.randrange(rb_lo + 1, 52)


def interferer_span(rng, rb_lo, rb_hi):
    """An interferer span that meets the desired one in most jobs, and is empty in a few."""
    roll = rng.random()
    if roll < 0.15:
        return rb_lo, rb_hi
    if roll < 0.25 and rb_lo < rb_hi:
        return rb_lo, rb_lo + 1
    if roll < 0.3:
        int_lo = rng.randrange(52)
        return int_lo, int_lo
    return random_span(rng)


def make_jobs(rng, count, symbol_ids, int_ids):
    jobs = []
    while len(jobs) < count:
        sym = rng.randrange(1, 13)
        slot, nid, two_layers = symbol_ids[sym]
        int_nid = int_ids[sym]
        if rng.random() < 0.2:
            slot = rng.randrange(20)
            nid = rng.randrange(1 << 16)
            int_nid = rng.randrange(1 << 16)
            two_layers = rng.randrange(2)
        rb_lo, rb_hi = random_span(rng)
        shared = 1 if rng.random() < 0.4 else 0
        int_lo, int_hi = interferer_span(rng, rb_lo, rb_hi) if shared else (0, 0)
        d = rng.randrange(4)
        # A few jobs meet a core reset part way, most of them in the rounds
        reset_after = rng.randrange(1, 2000) if rng.random() < 0.08 and rb_lo < rb_hi else 0
        jobs.append(dict(kind=0, shared=shared, two_layers=two_layers, slot=slot, sym=sym, d=d, nid=nid,
                         lo=6 * rb_lo, hi=6 * rb_hi, int_nid=int_nid, int_lo=6 * int_lo, int_hi=6 * int_hi,
                         reset_after=reset_after))
        if reset_after == 0 and rng.random() < 0.7:
            cov_shared = shared and int_lo < int_hi
            jobs.append(dict(kind=1, shared=int(cov_shared), two_layers=two_layers, slot=slot, sym=sym, d=d, nid=nid,
                             lo=rb_lo, hi=rb_hi, int_nid=int_nid, int_lo=int_lo if cov_shared else 0,
                             int_hi=int_hi if cov_shared else 0,
                             reset_after=rng.randrange(1, 300) if rng.random() < 0.05 else 0))
    return jobs[:count]


def job_word(job):
    return (job["kind"] | job["shared"] << 1 | job["two_layers"] << 2 | job["slot"] << 3 | job["sym"] << 8
            | job["d"] << 12 | job["nid"] << 14 | job["lo"] << 30 | job["hi"] << 39 | job["int_nid"] << 48
            | job["int_lo"] << 64 | job["int_hi"] << 73 | job["reset_after"] << 84)


class Memory:
    def __init__(self):
        self.des = [[None] * 306 for _ in range(4)]
        self.intf = [[None] * 306 for _ in range(4)]
        self.cov = [[None] * 51 for _ in range(4)]
        self.fresh_cov = set()


def expected_after(memory, job, grid, model):
    words_of = [grid[(job["sym"] - 1) * 306 + p] for p in range(306)]
    s = model.dmrs(job["slot"], job["sym"], job["nid"])
    s_int = model.dmrs(job["slot"], job["sym"], job["int_nid"])
    if job["lo"] == job["hi"]:
        return
    # A reset leaves the job's words written or not, so they are not checked until written again
    if job["reset_after"] and job["kind"] == 0:
        for p in range(job["lo"], job["hi"]):
            memory.des[job["d"]][p] = None
        for p in range(job["int_lo"], job["int_hi"]) if job["shared"] else ():
            memory.intf[job["d"]][p] = None
        return
    if job["reset_after"]:
        for rb in range(job["lo"], job["hi"]):
            memory.cov[job["d"]][rb] = None
        return
    if job["kind"] == 0:
        if job["shared"]:
            desired, interferer = model.shared_span(words_of, s, s_int, job["lo"], job["hi"], job["int_lo"],
                                                    job["int_hi"], job["two_layers"])
        else:
            desired = model.channel_span(words_of, s, job["lo"], job["hi"], job["two_layers"], False)
            interferer = {}
        for p, w in desired.items():
            memory.des[job["d"]][p] = w
        for p, w in interferer.items():
            memory.intf[job["d"]][p] = w
    else:
        channel = memory.des[job["d"]]
        if job["shared"]:
            words = model.shared_covariance_span(words_of, channel, memory.intf[job["d"]], s, s_int, job["lo"],
                                                 job["hi"], job["int_lo"], job["int_hi"], job["two_layers"])
        else:
            words = model.covariance_span(words_of, channel, s, job["lo"], job["hi"], job["two_layers"])
        for rb, w in words.items():
            memory.cov[job["d"]][rb] = w
            memory.fresh_cov.add((job["d"], rb))


def run_case(binary, run_dir, seed, job_count, latency, withhold, model, log_limit):
    rng = random.Random(seed)
    symbol_ids = {sym: (rng.randrange(20), rng.randrange(1 << 16), rng.randrange(2)) for sym in range(1, 13)}
    int_ids = {sym: rng.randrange(1 << 16) for sym in range(1, 13)}
    grid, kinds = make_grid(rng, symbol_ids, int_ids)
    jobs = make_jobs(rng, job_count, symbol_ids, int_ids)
    run_dir.mkdir(parents=True, exist_ok=True)
    (run_dir / "grid.hex").write_text("".join(f"{w:032x}\n" for w in grid))
    (run_dir / "jobs.hex").write_text(f"{len(jobs):032x}\n" + "".join(f"{job_word(j):032x}\n" for j in jobs))
    out = run_dir / "out.txt"
    if out.exists():
        out.unlink()
    cmd = [str(binary), "+grid=grid.hex", "+jobs=jobs.hex", "+out=out.txt", f"+latency={latency}",
           f"+withhold={withhold}", f"+seed={seed}", f"+verilator+seed+{seed}"]
    result = subprocess.run(cmd, cwd=run_dir, capture_output=True, text=True)
    if result.returncode != 0 or not out.exists():
        print(result.stdout[-2000:], result.stderr[-2000:])
        return 1, {}

    lines = out.read_text().split("\n")
    memory = Memory()
    mismatches = 0
    checked = 0
    cycles = {}
    exponents = [0] * (ref.EXPONENT_MAX + 1)
    wrong_by_exponent = [0] * (ref.EXPONENT_MAX + 1)
    finished = False
    job_index = 0
    for line in lines:
        if not line:
            continue
        part = line.split()
        if part[0] == "J":
            job_index = int(part[1])
            job = jobs[job_index - 1]
            cycles[job_index] = int(part[2])
            expected_after(memory, job, grid, model)
        elif part[0] == "D":
            n = int(part[2])
            d, p = divmod(n, 306)
            int_d = int(part[3])
            des = int(part[4], 16)
            intf = int(part[5], 16)
            for name, want, got in (("desired", memory.des[d][p], des), ("interferer", memory.intf[int_d][p], intf)):
                if want is None:
                    continue
                checked += 1
                if want != got:
                    mismatches += 1
                    if mismatches <= log_limit:
                        dd = d if name == "desired" else int_d
                        print(f"  seed {seed} after job {job_index} {jobs[job_index - 1]}: {name} d {dd} pair {p}: "
                              f"got {got:x} want {want:x}")
        elif part[0] == "C":
            n = int(part[2])
            d, rb = divmod(n, 51)
            want = memory.cov[d][rb]
            got = int(part[3], 16)
            if want is None:
                continue
            checked += 1

            # count each written word once, at its first read back
            if (d, rb) in memory.fresh_cov:
                memory.fresh_cov.discard((d, rb))
                exponents[ref.exponent(want)] += 1
            if want != got:
                mismatches += 1
                wrong_by_exponent[ref.exponent(want)] += 1
                if mismatches <= log_limit:
                    print(f"  seed {seed} after job {job_index} {jobs[job_index - 1]}: covariance d {d} rb {rb}: "
                          f"got {got:016x} want {want:016x}")
        elif part[0] == "E":
            finished = True
            if int(part[1]) != 0:
                print(f"  seed {seed}: bench reported {part[1]} protocol errors")
                mismatches += int(part[1])
    if not finished or job_index != len(jobs):
        print(f"  seed {seed}: bench output incomplete ({job_index} of {len(jobs)} jobs)")
        mismatches += 1
    if any(wrong_by_exponent):
        print(f"  seed {seed}: covariance mismatches by the expected x: "
              + ", ".join(f"{x}: {n}" for x, n in enumerate(wrong_by_exponent)))
    stats = dict(checked=checked, cycles=cycles, jobs=jobs, kinds=kinds, exponents=exponents)
    return mismatches, stats


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=6)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=40)
    parser.add_argument("--withhold", type=int, default=25)
    parser.add_argument("--model", choices=["reference", "project"], default="reference")
    parser.add_argument("--build", default=str(ROOT / "build" / "estimation"))
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--source-root", default=str(ROOT), help="tree to take rtl/, tb/ and tests/ from")
    args = parser.parse_args()

    build_dir = pathlib.Path(args.build).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)
    binary = build_dir / "obj" / "Vtb"
    if not args.no_build:
        binary = build(build_dir, pathlib.Path(args.source_root).resolve())

    if args.model == "project":
        import model_adapter
        model = model_adapter
    else:
        model = ref

    total = 0
    exponents = [0] * (ref.EXPONENT_MAX + 1)
    for seed in range(args.first_seed, args.first_seed + args.seeds):
        latency = [1, 2, 3, 4, 7, 12][seed % 6]
        mismatches, stats = run_case(binary, build_dir / f"run_{seed}", seed, args.jobs, latency, args.withhold,
                                     model, 10)
        total += mismatches
        resets = sum(1 for job in stats.get("jobs", []) if job["reset_after"])
        est_cycles = [c for j, c in stats.get("cycles", {}).items() if stats["jobs"][j - 1]["kind"] == 0]
        cov_cycles = [c for j, c in stats.get("cycles", {}).items() if stats["jobs"][j - 1]["kind"] == 1]
        print(f"seed {seed}: grid latency {latency}, {stats.get('checked', 0)} words checked, {mismatches} mismatches, "
              f"estimation up to {max(est_cycles, default=0)} cycles, covariance up to {max(cov_cycles, default=0)} cycles, "
              f"{resets} jobs reset part way")
        exponents = [sum(pair) for pair in zip(exponents, stats.get("exponents", [0] * (ref.EXPONENT_MAX + 1)))]

    # The top exponents need residuals beyond the old 14-bit clamp
    print("covariance words written and checked, by x: " + ", ".join(f"{x}: {n}" for x, n in enumerate(exponents)))
    if args.model == "reference":
        print("residual parts in the reference: " + ", ".join(f"{k} {v}" for k, v in ref.RESIDUAL_PARTS.items()))
    else:
        print("residual parts not counted with --model project")
    missing = [x for x in (7, 8) if exponents[x] == 0]
    if missing:
        print(f"no covariance word with x = {' or '.join(map(str, missing))}")
    failed = total or missing
    print(f"estimation unit test: {'FAIL' if failed else 'PASS'} ({total} mismatches, "
          f"{exponents[7]} words with x = 7, {exponents[8]} with x = 8)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
