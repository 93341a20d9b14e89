#!/usr/bin/env python3
"""Clock tree report for ulrx."""

import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import clock_budget  # noqa: E402

PDK_LIB = "{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib"
SLOW, TYPICAL, FAST = "ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"

# Each session: mode and corner
SESSIONS = [("high_rate", SLOW), ("low_rate", SLOW), ("scan_shift", SLOW),
            ("high_rate", TYPICAL), ("high_rate", FAST), ("low_rate", FAST), ("scan_shift", FAST)]

# Insertion budget by segment at the slow corner, in ns, from the plan of doc/units/clock_budget.csv (scripts/
# clock_budget.py): source gate and join; the multiplexer's two stages and root to tap; point and leaf. The plan has
# no port buffer: the port's arrival is the first pin on the port's net, so a port buffer counts in the first segment
BUDGET = [("port to scan multiplexer input", 0.320), ("scan multiplexer input to trunk end", 2.766),
          ("trunk end to leaf pin", 1.183)]

# Levels of each tree that the plan bounds, and the order of the report
LEVELS = ["root", "spoke", "region", "tap", "point", "leaf"]
EXTRA_LEVELS = ["balance", "other"]
TREES = [("core", "core clock"), ("smp", "smp_clk"), ("apb", "apb_clk")]


class Missing(Exception):
    pass


def run_session(args, mode, corner, folder):
    """Run one openroad session and return its FIGURE lines as {name: [fields]}."""
    env = dict(os.environ)
    env.update(MODE=mode, INPUT_DB=str(args.odb), STAGE_DIR=str(folder), SLOW_LIB=PDK_LIB.format(pdk=args.pdk_root, corner=corner),
               NUM_THREADS=str(args.threads))
    log = folder / f"{mode}_{corner}.log"
    command = [args.openroad, "-no_init", "-no_splash", "-exit", "flow/clock_report.tcl"]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    figures, missing = {}, []
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("FIGURE "):
            name, *fields = line.split()[1:]
            figures[name] = fields
        elif line.startswith("MISSING "):
            missing.append(line[8:])
    if result.returncode != 0 or "done" not in figures:
        raise Missing(f"{mode} at {corner}: openroad stopped (exit {result.returncode}), see {log}")
    if missing:
        raise Missing(f"{mode} at {corner}: no arrival for {len(missing)} pins, first {missing[0]}; see {log}")
    return figures


def number(figures, name, where):
    if name not in figures or figures[name][0] == "none":
        raise Missing(f"{where}: no figure {name}")
    return float(figures[name][0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", type=pathlib.Path, help="database after the clock tree or after routing")
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/backend/clock_report"))
    parser.add_argument("--insertion-limit", type=float, default=3.5)
    parser.add_argument("--core-skew-limit", type=float, default=0.6)
    parser.add_argument("--domain-skew-limit", type=float, default=0.5)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--plan", type=pathlib.Path, default=pathlib.Path("doc/units/clock_budget.csv"),
                        help="planned stages: the load of each level and, through the Liberty, its input slew")
    parser.add_argument("--plan-slew", type=float, default=0.379, help="input slew of the plan's first stage, ns")
    args = parser.parse_args()

    if not args.odb.exists():
        print(f"clock_report: FAIL, {args.odb} does not exist")
        return 1
    lib = pathlib.Path(PDK_LIB.format(pdk=args.pdk_root, corner=SLOW))
    if not lib.exists() or not args.plan.exists():
        print(f"clock_report: FAIL, {lib if not lib.exists() else args.plan} does not exist")
        return 1
    plan = {}
    for stage in clock_budget.plan_stages(args.plan, lib.read_text(), args.plan_slew):
        level = stage["segment"].split()[0]
        if level in LEVELS:
            plan[level] = stage
    if sorted(plan) != sorted(LEVELS):
        print(f"clock_report: FAIL, {args.plan} plans {sorted(plan)}, not the levels {LEVELS}")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    print(f"clock_report: {len(SESSIONS)} sessions on {args.odb}")
    results, failures = {}, []
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(SESSIONS)) as pool:
        jobs = {pool.submit(run_session, args, mode, corner, args.out): (mode, corner) for mode, corner in SESSIONS}
        for job in concurrent.futures.as_completed(jobs):
            mode, corner = jobs[job]
            try:
                results[mode, corner] = job.result()
                print(f"clock_report: {mode} at {corner} read")
            except (Missing, subprocess.TimeoutExpired) as problem:
                failures.append(str(problem))
                print(f"clock_report: {problem}")

    lines, misses = [], []

    def judge(label, value, limit, unit="ns"):
        verdict = "ok" if value <= limit else "MISS"
        if verdict == "MISS":
            misses.append(label)
        lines.append(f"{label:<46} {value:8.3f} {unit}  limit {limit:.3f}  {verdict}")

    try:
        # Insertion by segment from each source at the slow corner
        for mode, source in (("high_rate", "pll_clk"), ("low_rate", "ref_clk")):
            where = f"{mode} at {SLOW}"
            figures = results.get((mode, SLOW))
            if figures is None:
                raise Missing(f"{where}: session failed")
            if not figures.get("parasitics"):
                raise Missing(f"{where}: no parasitics line")
            # The clock's arrival at the port is taken at the first pin on the port net (the port buffer, else the
            # gate): the buf_2 driver model of the constraints and the port wire
            port = number(figures, "at_port", where)
            marks = [number(figures, f"at_{mark}", where) - port for mark in ("gate", "or", "scan_mux", "trunk_end", "leaf")]
            lines.append(f"Insertion from {source} ({mode}, {SLOW}, {figures['parasitics'][0]} parasitics), "
                         f"latest pin {figures['at_leaf'][1]}")
            lines.append(f"  {'latency at the latest pin from the source':<44} {marks[4] + port:8.3f} ns")
            lines.append(f"  {'arrival at the port (buf_2 driver and wire)':<44} {port:8.3f} ns  at {figures['at_port'][1]}")
            if marks[0] > 0.0:
                lines.append(f"  {'port to gate (port buffer and its wire)':<44} {marks[0]:8.3f} ns")
            lines.append(f"  {'gate to OR':<44} {marks[1] - marks[0]:8.3f} ns")
            lines.append(f"  {'OR to scan multiplexer':<44} {marks[2] - marks[1]:8.3f} ns")
            segments = [marks[2], marks[3] - marks[2], marks[4] - marks[3]]
            for (label, budget), value in zip(BUDGET, segments):
                lines.append(f"  {label:<44} {value:8.3f} ns  budget {budget:.2f}")
            judge(f"  insertion from {source} (latest pin less port)", marks[4], args.insertion_limit)
            earliest = number(figures, "core_earliest", where) - port
            judge(f"  core skew from {source}", marks[4] - earliest, args.core_skew_limit)
            if "llr_clk_port" in figures:
                port = number(figures, "llr_clk_port", where)
                registers = number(figures, "llr_registers", where)
                lines.append(f"  {'llr_clk port less LLR registers':<44} {port - registers:8.3f} ns")

        # The latest core path stage by stage from the multiplexer output (from pll_clk), for the record of the
        # balance's estimates against the routed wires
        where = f"high_rate at {SLOW}"
        figures = results.get(("high_rate", SLOW), {})
        stages = sorted(name for name in figures if name.startswith("stage_"))
        if not stages:
            raise Missing(f"{where}: no stage figures")
        lines.append(f"Latest core path from the multiplexer output (high_rate, {SLOW}, rising edges, ns)")
        lines.append(f"  {'cell':<32} {'master':<16} {'in cell':>8} {'to next':>8} {'at next':>8}  next pin")
        for name in stages:
            cell, master, at_in, at_out, at_load, load = figures[name][:6]
            if "none" in (at_out, at_load):
                raise Missing(f"{where}: no arrival at {cell}")
            in_cell = "-" if at_in == "none" else f"{float(at_out) - float(at_in):8.3f}"
            lines.append(f"  {cell:<32} {master:<16} {in_cell:>8} {float(at_load) - float(at_out):8.3f} "
                         f"{float(at_load):8.3f}  {load}")

        # Other domains
        figures = results.get(("high_rate", SLOW), {})
        for domain in ("smp_clk", "apb_clk"):
            where = f"high_rate at {SLOW}"
            judge(f"Skew in {domain}", number(figures, f"{domain}_latest", where) - number(figures, f"{domain}_earliest", where),
                  args.domain_skew_limit)
        figures = results.get(("scan_shift", SLOW))
        if figures is None:
            raise Missing(f"scan_shift at {SLOW}: session failed")
        where = f"scan_shift at {SLOW}"
        judge("Skew in scan_clk", number(figures, "scan_clk_latest", where) - number(figures, "scan_clk_earliest", where),
              args.domain_skew_limit)

        # Shortest phases at the SRAM clock pins, at every corner
        for corner in (SLOW, TYPICAL, FAST):
            where = f"high_rate at {corner}"
            figures = results.get(("high_rate", corner))
            if figures is None:
                raise Missing(f"{where}: session failed")
            high, low = number(figures, "high_phase", where), number(figures, "low_phase", where)
            lines.append(f"Shortest phases at the SRAM clock pins, {corner}: high {high:.3f} ns, low {low:.3f} ns "
                         f"(period {number(figures, 'period', where):.3f})")
            for name in ("high_phase", "low_phase"):
                if len(figures[name]) < 4:
                    raise Missing(f"{where}: {name} has no split of its loss")
                lines.append(f"  {name.replace('_', ' ')} loss: on-chip variation {float(figures[name][2]):.3f} ns, "
                             f"rise against fall latency {float(figures[name][3]):.3f} ns, at {figures[name][1]}")
        # Largest load and slowest input edge at each level of each tree, beside the plan (high_rate, ss)
        where = f"high_rate at {SLOW}"
        figures = results.get(("high_rate", SLOW), {})
        lines.append(f"Levels at {SLOW} (high_rate): largest load on one driver and slowest edge at a driver's input, "
                     f"against the plan of {args.plan} (input slew {args.plan_slew:.3f} ns at the port)")
        lines.append(f"  {'tree':<10} {'level':<8} {'cells':>6} {'load pF':>8} {'plan':>6} {'slew ns':>8} {'plan':>6}  "
                     f"largest load at / slowest edge at")
        for tree, label in TREES:
            for level in LEVELS + EXTRA_LEVELS:
                name = f"level_{tree}_{level}"
                if name not in figures:
                    if level in LEVELS:
                        raise Missing(f"{where}: no figure {name}")
                    continue
                count, load, load_at, slew, slew_at = figures[name][:5]
                planned = plan.get(level)
                plan_load = f"{planned['load']:6.3f}" if planned else f"{'-':>6}"
                plan_slew = f"{planned['slew']:6.3f}" if planned else f"{'-':>6}"
                lines.append(f"  {label:<10} {level:<8} {int(count):6d} {float(load):8.3f} {plan_load} "
                             f"{float(slew):8.3f} {plan_slew}  {load_at} / {slew_at}")
        # Rise against fall latency along the path of the SRAM pin with the shortest high phase, at ss
        where = f"high_rate at {SLOW}"
        figures = results.get(("high_rate", SLOW), {})
        edges = sorted(name for name in figures if name.startswith("edges_"))
        if not edges:
            raise Missing(f"{where}: no edge figures")
        half = number(figures, "period", where) / 2.0
        lines.append(f"Rise against fall latency on the path of {figures['high_phase'][1]} (high_rate, {SLOW}, late "
                     f"arrivals of the edges from the port's rise and fall; r - f is the rise's arrival less the "
                     f"fall's less half a period, ns)")
        lines.append(f"  {'point':<32} {'from rise':>9} {'from fall':>9} {'r - f':>7} {'step':>7}  pin")
        before = None
        for name in edges:
            point, pin, rise, fall = figures[name][:4]
            if "none" in (rise, fall):
                raise Missing(f"{where}: no arrival of both edges at {pin}")
            difference = float(rise) - float(fall) + half
            step = "" if before is None else f"{difference - before:7.3f}"
            lines.append(f"  {point:<32} {float(rise):9.3f} {float(fall):9.3f} {difference:7.3f} {step:>7}  {pin}")
            before = difference
        # Slack in each session, for the record
        lines.append(f"{'Slack (ns)':<24} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}")
        for mode, corner in SESSIONS:
            where = f"{mode} at {corner}"
            figures = results.get((mode, corner))
            if figures is None:
                raise Missing(f"{where}: session failed")
            values = [number(figures, name, where) for name in ("setup_wns", "setup_tns", "hold_wns", "hold_tns")]
            lines.append(f"{mode + ' ' + corner[:2]:<24} " + " ".join(f"{value:10.3f}" for value in values))
    except Missing as problem:
        failures.append(str(problem))

    report = "\n".join(lines) + "\n"
    (args.out / "clock_report.txt").write_text(report)
    print(report, end="")
    for failure in failures:
        print(f"clock_report: cannot compute: {failure}")
    if failures or misses:
        print(f"clock_report: FAIL ({len(misses)} limits missed, {len(failures)} figures not computed)")
        return 1
    print("clock_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
