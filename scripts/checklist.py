"""Checklist of the specification's targets against a whole sign-off run and the project's own checks."""

import argparse
import csv
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

from signoff_run import PROJECT, ReportError, check, figure, item, load_report, run_commit

OWN_OUTPUTS = {
    "scan": "scan.out",
    "bist": "bist.out",
    "reset": "reset.out",
    "floorplan": "floorplan.out",
    "targets": "targets.out",
}
SIDES = ("west", "south", "east", "north")


class Sources:
    def __init__(self, design, report, run, commit, checks_dir, pinout, limits, pending):
        self.design = design
        self.report = report
        self.run = run
        self.commit = commit
        self.checks_dir = checks_dir
        self.pinout = pinout
        self.limits = limits
        self.pending = pending
        self.used_checks = set()

    # SIGN-OFF REPORT
    def figure(self, name):
        return figure(self.report, name)

    def status(self, name):
        self.used_checks.add(name)
        found = check(self.report, name)["status"]
        # A check that ended in error is a miss of its row, not a missing figure.
        if found not in ("pass", "fail", "n/a", "error"):
            raise ReportError(f"sign-off check {name} has no status")
        return found

    def item(self, check_name, item_name):
        self.used_checks.add(check_name)
        return item(self.report, check_name, item_name)

    def items(self, check_name, prefix=""):
        self.used_checks.add(check_name)
        found = [entry for entry in check(self.report, check_name)["items"] if entry["name"].startswith(prefix)]
        if not found:
            raise ReportError(f"the sign-off report's {check_name} check has no item {prefix}*")
        return found

    def goal(self, name, required=True):
        for goal in self.limits.get("goal", []):
            if goal["figure"] == name:
                return goal
        if not required:
            return None
        raise ReportError(f"neither the limits nor the sign-off configuration of {self.design} give a goal for {name}")

    # OWN CHECKS
    def own_lines(self, kind):
        path = self.checks_dir / OWN_OUTPUTS[kind]
        if not path.is_file():
            raise ReportError(f"own check output {path} missing")
        lines = path.read_text(errors="replace").splitlines()
        if not any(re.match(r"(PASS|FAIL) ", line) for line in lines):
            raise ReportError(f"own check output {path} holds no PASS or FAIL line")
        return path, lines

    def own_line(self, kind, pattern):
        path, lines = self.own_lines(kind)
        for line in lines:
            found = re.match(rf"(PASS|FAIL) ({pattern})", line)
            if found:
                return found[1] == "PASS", line[5:]
        raise ReportError(f"own check output {path} has no line for '{pattern}'")


# ROWS
# Each measure returns its figure, whether the target is met, the keys of
# signoff/pending that may list it and the source of the figure.
def sign_off_check(sources, name):
    status = sources.status(name)
    failing = [entry for entry in check(sources.report, name)["items"] if entry["status"] != "pass"]
    text = f"{name} {status}" + (": " + "; ".join(entry["name"] + " " + entry["text"] for entry in failing[:2]) if failing else "")
    keys = [f"{sources.design}:{name}:{entry['name']}" for entry in failing] or [f"{sources.design}:{name}"]
    return text[:300], status in ("pass", "n/a"), keys


# The grade's core period is the limits' first functional entry for clk.
def core_clock(sources):
    bounds = [entry for entry in sources.limits.get("timing", {}).get("clock", [])
              if "clk" in entry.get("name", []) and "func" in entry.get("modes", ["func"]) and "period_ns" in entry]
    if not bounds:
        raise ReportError("the limits give no functional period for clk")
    period_limit = bounds[0]["period_ns"]
    period = sources.figure("period_clk_ns")
    slack = sources.figure("setup_slack_func_slow_1p08V_125C_ns")
    entry = sources.item("slack", "setup/func/slow_1p08V_125C")
    return (f"period {period} ns against {period_limit} ns, setup slack {slack:+.3f} ns ({entry['text'][:120]})",
            period <= period_limit and slack >= 0, [f"{sources.design}:slack:setup/func/slow_1p08V_125C"])


def hold(sources):
    figures = {name: value for name, value in sources.report["figures"].items()
               if re.fullmatch(r"hold_slack_(func|shift)_\w+_ns", name)}
    if not any("fast_1p32V_m40C" in name for name in figures):
        raise ReportError("the sign-off report has no hold slack at the fast corner")
    worst = min(figures, key=figures.get)
    return (f"worst {figures[worst]:+.3f} ns ({worst[len('hold_slack_'):-3]}), {len(figures)} modes and corners",
            figures[worst] >= 0, [f"{sources.design}:slack:hold/*"])


def other_clocks(sources):
    sample = sources.figure("period_smp_clk_ns")
    ring = sources.figure("period_ring_clk_ns")
    targets = [sources.item("sdc", f"target/{clock}") for clock in ("smp_clk", "ring_clk")]
    return (f"smp_clk {sample} ns, ring_clk {ring} ns",
            sample == 62.5 and ring == 100.0 and all(entry["status"] == "pass" for entry in targets), [f"{sources.design}:sdc"])


def asynchronous(sources):
    status = sources.status("crossings")
    bounded = [sources.item("constrained", f"crossings/{mode}") for mode in ("func", "shift")]
    count = sources.figure("crossings")
    return (f"{count:.0f} crossings, crossings check {status}, paths between clocks: {bounded[0]['text']}",
            status == "pass" and all(entry["status"] == "pass" for entry in bounded), [f"{sources.design}:crossings"])


def modes(sources):
    items = sources.items("slack", "setup/shift/") + sources.items("slack", "hold/shift/")
    period = sources.item("sdc", "period/shift")
    slack = sources.figure("setup_slack_shift_slow_1p08V_125C_ns")
    return (f"func and shift timed at {len(sources.items('slack', 'setup/'))} mode and corner pairs, shift setup {slack:+.2f} ns",
            all(entry["status"] == "pass" for entry in items) and period["status"] == "pass", [f"{sources.design}:slack:*/shift/*"])


def port_budget(sources, checks, slack_item):
    entries = [sources.item(name, entry) for name, entry in checks]
    text = ", ".join(f"{name} {entry} {found['status']}" for (name, entry), found in zip(checks, entries))
    passed = all(found["status"] == "pass" for found in entries)
    if slack_item:
        slack = sources.item("slack", slack_item)
        text += f", {slack_item} {slack['text'][:80]}"
        passed = passed and slack["status"] == "pass"
    return text, passed, [f"{sources.design}:{name}:{entry}" for name, entry in checks]


def port_skew(sources):
    items = sources.items("clocks", "port_skew/")
    worst = sources.figure("port_skew_ns")
    return (f"worst {worst:.3f} ns over {len(items)} clock, mode and corner sets",
            all(entry["status"] == "pass" for entry in items), [f"{sources.design}:clocks:port_skew/*"])


def outline(sources):
    width, height = sources.figure("die_width_um"), sources.figure("die_height_um")
    area = sources.figure("die_area_um2")
    bound = sources.goal("die_area_um2")["max"]
    square, _ = sources.own_line("floorplan", "die is square")
    utilization, text = sources.own_line("floorplan", "utilization of the synthesized netlist")
    return (f"{width:.1f} x {height:.1f} um, {area:,.0f} um2 (at most {bound:,}); {text}",
            width == height and area <= bound and square and utilization, [f"{sources.design}:goals:die_area_um2"])


def pads(sources):
    count, count_text = sources.own_line("floorplan", r"\d+ pads \(")
    sides, _ = sources.own_line("floorplan", "pads on the sides of the interface specification")
    if not sources.pinout.is_file():
        raise ReportError(f"pinout {sources.pinout} missing")
    with open(sources.pinout, newline="") as handle:
        rows = list(csv.DictReader(handle))
    by_side = {side: sum(row["side"] == side for row in rows) for side in SIDES}
    signals = {row["side"] for row in rows if row["direction"] in ("input", "output")}
    return (f"{count_text}; pinout {', '.join(f'{side} {by_side[side]}' for side in SIDES)}, signal pads on {', '.join(sorted(signals))}",
            count and sides and len(rows) == 64 and "north" not in signals, ["pads"])


def supply_pads(sources):
    total, text = sources.own_line("floorplan", "five core VDD and five VSS pads")
    per_side = [sources.own_line("floorplan", f"core supply pads on the {side} side") for side in SIDES]
    return (f"{text}; " + ", ".join(line.split(" side: ")[-1] + f" {side}" for side, (_, line) in zip(SIDES, per_side)),
            total and all(passed for passed, _ in per_side), ["supply_pads"])


def ir_drop(sources):
    entries = [sources.item("ir", f"drop/{rail}") for rail in ("VDD", "VSS")]
    power = sources.figure("power_mw")
    limit = sources.limits["limits"]["ir_drop_pct"]
    return (f"VDD {entries[0]['text'].split(' (')[0]}, VSS {entries[1]['text'].split(' (')[0]} at {power:.1f} mW, limit {limit}% at that power",
            all(entry["status"] == "pass" for entry in entries), [f"{sources.design}:ir", f"{sources.design}:power"])


def density_fill(sources):
    deck = sources.item("drc", "deck")
    rules = [entry for entry in check(sources.report, "drc")["items"]
             if entry["name"].startswith("rule/") and re.search(r"Fil|Den", entry["name"]) and entry["status"] != "pass"]
    ran = "density" in deck["text"]
    return (f"density deck {'run' if ran else 'not run'}, {len(rules)} density rules broken"
            + (f" ({', '.join(entry['name'][5:] for entry in rules)})" if rules else ""),
            ran and not rules, [f"{sources.design}:drc:{entry['name']}" for entry in rules] or [f"{sources.design}:drc"])


def own_target(sources, kind, patterns, keys):
    results = [sources.own_line(kind, pattern) for pattern in patterns]
    return "; ".join(text for _, text in results), all(passed for passed, _ in results), keys


def routing_layers(sources):
    top = sources.item("routing", "top_layer")
    layers, layers_text = sources.own_line("floorplan", "signal routing layers")
    above, above_text = sources.own_line("floorplan", "no signal wire or via above")
    return (f"sign-off: {top['text'][:120]}; own check: {layers_text}, {above_text}",
            top["status"] == "pass" and layers and above, [f"{sources.design}:routing:top_layer"])


def placed_and_routed(sources):
    placement = sources.status("placement")
    routing = [entry for entry in sources.items("routing") if entry["name"] != "top_layer"]
    failing = [entry for entry in routing if entry["status"] != "pass"]
    violations = sources.figure("router_violations")
    return (f"placement {placement}, routing items {len(routing) - len(failing)} of {len(routing)} pass, "
            f"{violations} router violations" + "".join(f"; {entry['name']} {entry['text'][:100]}" for entry in failing),
            placement == "pass" and not failing, [f"{sources.design}:placement"] + [f"{sources.design}:routing:{entry['name']}" for entry in failing])


# Power and cell area are the project's own goals, which a level may report without a bound.
def goal(sources, name, label, digits=0, required=True):
    bounds = sources.goal(name, required)
    value = sources.figure(name)
    if bounds is None:
        return f"{label} {value:,.{digits}f}, not bounded for {sources.design}", None, [f"{sources.design}:goals:{name}"]
    passed = ("min" not in bounds or value >= bounds["min"]) and ("max" not in bounds or value <= bounds["max"])
    return f"{label} {value:,.{digits}f}", passed, [f"{sources.design}:goals:{name}"]


def goal_limit(sources, name, unit, text="", digits=0):
    bounds = sources.goal(name, required=False)
    if bounds is None:
        return f"reported, no bound for {sources.design}"
    low, high = bounds.get("min"), bounds.get("max")
    if low is not None and low == high:
        bound = f"exactly {low:,.{digits}f}"
    elif low is not None and high is not None:
        bound = f"{low:,.{digits}f} to {high:,.{digits}f}"
    else:
        bound = f"at least {low:,.{digits}f}" if high is None else f"at most {high:,.{digits}f}"
    return " ".join(word for word in (bound, unit, text) if word)


# The specification's 32,000 cells is an estimate until trial synthesis, which
# corrects the planned size; the sign-off size check holds the corrected one.
def size(sources):
    status = sources.status("size")
    cells = sources.item("size", "cells")
    synthesized = sources.figure("synth_cells")
    placed = sources.figure("placed_cells")
    return (f"{synthesized:,.0f} synthesized, {placed:,.0f} placed; sign-off size check {status} ({cells['text']})",
            status == "pass", [f"{sources.design}:size"])


def scan(sources):
    path, lines = sources.own_lines("scan")
    passed, text = sources.own_line("scan", "scan shift through")
    lengths = next((line for line in lines if line.startswith("chain lengths")), None)
    shifted = next((line for line in lines if line.startswith("shifted")), None)
    if not passed:
        return text, False, ["scan"]
    if not lengths or not shifted:
        raise ReportError(f"{path} gives no chain lengths or shift count")
    return f"{lengths}; {shifted}", True, ["scan"]


def bist(sources):
    path, lines = sources.own_lines("bist")
    passed, text = sources.own_line("bist", "memory BIST on")
    runs = [line for line in lines if line.startswith("bist_")]
    return f"{text} ({len(runs)} runs)", passed and len(runs) == 10, ["bist"]


def reset_states(sources):
    passed, text = sources.own_line("reset", r"6_final: ")
    return text, passed, ["reset"]


def floorplan(sources):
    path, lines = sources.own_lines("floorplan")
    failed = [line[5:] for line in lines if line.startswith("FAIL ")]
    total = sum(line.startswith(("PASS ", "FAIL ")) for line in lines)
    return (f"{total - len(failed)} of {total} items pass" + (f"; not: {'; '.join(failed)}" if failed else ""),
            not failed, ["floorplan"])


def verdict(sources):
    report = sources.report
    # An open verdict is listed by the pending rows of its open items.
    open_items = [f"{report['name']}:{name}:{entry['name']}"
                  for name, found in report["checks"].items() if found["status"] == "open"
                  for entry in found["items"] if entry["status"] == "fail"]
    return (f"SIGNOFF {report['verdict']}" + (f", not run: {', '.join(report['not_run'])}" if report.get("not_run") else ""),
            report["verdict"] == "PASS", ["whole_run"] + (open_items if report["verdict"] == "OPEN" else []))


TARGETS = [
    ("Core clock", "the grade's period (118 MHz, 8.474 ns; 133 MHz grade 7.5 ns) at slow_1p08V_125C, setup slack at least 0 with 0.25 ns uncertainty and 5% OCV", core_clock, "signoff"),
    ("Hold", "slack at least 0 at every corner and mode, 50 ps uncertainty", hold, "signoff"),
    ("Sample and ring clocks", "smp_clk 16 MHz (62.5 ns), ring_clk 10 MHz (100 ns)", other_clocks, "signoff"),
    ("Asynchronous clocks", "every crossing synchronized or qualified, every path between clocks timed or bounded", asynchronous, "signoff"),
    ("Modes", "func and scan shift at 20 MHz on clk, both timed at every corner", modes, "signoff"),
    ("Sample bus budget", "input delay 28 ns on smp_clk", lambda s: port_budget(s, [("sdc", "input_delay/func"), ("constrained", "input_delay/func")], None), "signoff"),
    ("Ring and interrupt budgets", "input delay 40 ns, output delay 50 ns, 10 pF load", lambda s: port_budget(s, [("sdc", "output_delay/func"), ("sdc", "load/func"), ("constrained", "output_delay/func")], "output_setup/func/slow_1p08V_125C"), "signoff"),
    ("Port register skew", "within the sign-off's bar at every port clock", port_skew, "signoff"),
    ("Slew, capacitance, fanout", "kit limits, fanout 8", lambda s: sign_off_check(s, "electrical"), "signoff"),
    ("Outline", "square die, core at 56% utilization at RTL freeze, die fixed at freeze", outline, "both"),
    ("Pads", "64 pads; sample bus and smp_clk west, ring, irq and rst_n east, clk and scan south", pads, "own"),
    ("Core supply pads", "five VDD and five VSS, at least one of each on every side", supply_pads, "own"),
    ("Static IR drop", "2% per rail at 1.25 times peak-load power, so 1.6% at that power", ir_drop, "signoff"),
    ("Power grid", "every supply net fed and connected", lambda s: sign_off_check(s, "grid"), "signoff"),
    ("Antenna", "0 violations", lambda s: sign_off_check(s, "antenna"), "signoff"),
    ("Density fill", "every layer that the kit requires, density rules clean", density_fill, "signoff"),
    ("Decap and filler", "all free row space filled", lambda s: own_target(s, "targets", ["all free row space filled"], ["filler"]), "own"),
    ("Spare cells", "tied-off gates and scan flops, at least 2% of cell area, no point of the core over 250 um from a group",
     lambda s: own_target(s, "targets", ["spare cells at least 2%", "every spare group holds", "every spare input tied off", "no point of the core more than"], ["spares"]), "own"),
    ("Final GDS DRC", "with fill, seal ring and pad ring, clean with no waiver", lambda s: sign_off_check(s, "drc"), "signoff"),
    ("Final GDS LVS", "clean", lambda s: sign_off_check(s, "lvs"), "signoff"),
    ("Signal routing layers", "Metal1 to Metal5", routing_layers, "both"),
    ("Placement and routing", "legal placement, no opens, shorts or rule violations", placed_and_routed, "signoff"),
    ("FFT, 1,024 points", "at most the goal's cycles", lambda s: goal(s, "bench_fft1024_cycles", "cycles"), "signoff"),
    ("Contexts", lambda s: goal_limit(s, "bench_contexts", ""), lambda s: goal(s, "bench_contexts", "contexts"), "signoff"),
    ("Packets in flight", "as many as contexts", lambda s: goal(s, "packets_short_of_contexts", "packets short of contexts"), "signoff"),
    ("Sample overruns at peak load", "0", lambda s: goal(s, "bench_sample_overruns", "overruns"), "signoff"),
    ("Macro area", "nine macros, at least the goal's area", lambda s: goal(s, "macro_area_um2", "um2"), "signoff"),
    ("Power", lambda s: goal_limit(s, "power_mw", "mW", "over the workload's peak-load window at the typical corner", 1),
     lambda s: goal(s, "power_mw", "mW", 2, required=False), "signoff"),
    ("Cell area", lambda s: goal_limit(s, "cell_area_um2", "um2", "of placed cells, spares, ties and clock tree included"),
     lambda s: goal(s, "cell_area_um2", "um2", required=False), "signoff"),
    ("Size", "about 32,000 cells as first estimated, corrected by trial synthesis at the fewest contexts to the planned size", size, "signoff"),
    ("Floorplan", "macro placement, halos, channels and scan settings of the plan", floorplan, "own"),
    ("Scan", "four chains within 2%, shift through every chain on the final netlist", scan, "own"),
    ("BIST", "passes on the final netlist, a stuck cell fails its own macro", bist, "own"),
    ("Reset", "no control output unknown after reset (four states, final netlist)", reset_states, "own"),
    ("Testbench", "every run passes", lambda s: sign_off_check(s, "bench"), "signoff"),
    ("Gate-level simulation", "every run on the synthesized and final netlists", lambda s: sign_off_check(s, "gatesim"), "signoff"),
    ("Coverage", "line and branch bars", lambda s: sign_off_check(s, "coverage"), "signoff"),
    ("Mutants", "catch bars", lambda s: sign_off_check(s, "mutants"), "signoff"),
    ("Equivalence to synthesis", "final netlist equal to the synthesized one", lambda s: sign_off_check(s, "equiv"), "signoff"),
    ("Equivalence to RTL", "final netlist equal to the RTL", lambda s: sign_off_check(s, "rtl"), "signoff"),
    ("Sign-off", "SIGNOFF PASS in one whole run", verdict, "signoff"),
]


def read_pending(path):
    pending = {}
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            pending[key] = reason.strip()
    return pending


def listed_by(pending, keys):
    for key in keys:
        for pattern, reason in pending.items():
            if fnmatch.fnmatchcase(key, pattern) or fnmatch.fnmatchcase(pattern, key):
                return pattern, reason
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="lapwing", help="chip of the family, which names the defaults below")
    parser.add_argument("--run", help="folder of a whole sign-off run; build/signoff of the level by default")
    parser.add_argument("--checks", help="folder with the outputs of the project's own checks; build/checks of the level by default")
    parser.add_argument("--pinout", help="build/LEVEL/handoff/pinout.csv by default")
    parser.add_argument("--limits", help="signoff/LEVEL.limits.toml by default")
    parser.add_argument("--config", help="sign-off configuration with the project's own goals; signoff/LEVEL.toml by default")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--commit", help="commit of a run made in another checkout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    level = arguments.level
    suffix = "" if level == "lapwing" else f"_{level}"
    arguments.run = arguments.run or f"build/signoff{suffix}"
    arguments.checks = arguments.checks or f"build/checks{suffix}"
    arguments.pinout = arguments.pinout or f"build/{level}/handoff/pinout.csv"
    arguments.limits = arguments.limits or f"signoff/{level}.limits.toml"
    arguments.config = arguments.config or f"signoff/{level}.toml"

    try:
        report = load_report(arguments.run)
        if report.get("name") != level:
            raise ReportError(f"the sign-off run {arguments.run} is of {report.get('name')}, not of {level}")
        commit = run_commit(report, arguments.commit)
        limits = tomllib.loads((PROJECT / arguments.limits).read_text())
        config = tomllib.loads((PROJECT / arguments.config).read_text())
        limits["goal"] = limits.get("goal", []) + config.get("goal", [])
        pending = read_pending(PROJECT / arguments.pending)
    except (ReportError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    sources = Sources(level, report, Path(arguments.run), commit, Path(arguments.checks), Path(arguments.pinout), limits, pending)

    rows = []
    failures = []
    measures = list(TARGETS)
    index = 0
    while index < len(measures):
        target, limit, measure, source = measures[index]
        index += 1
        try:
            if callable(limit):
                limit = limit(sources)
            text, passed, keys = measure(sources)
        except (ReportError, KeyError, TypeError, ValueError) as error:
            failures.append(f"{target}: {error}")
            continue
        listed = None if passed in (True, None) else listed_by(pending, keys)
        result = "report" if passed is None else "pass" if passed else ("listed" if listed else "miss")
        if listed:
            text += f" [signoff/pending {listed[0]}]"
        origin = {"signoff": f"sign-off run {arguments.run}", "own": f"own checks in {arguments.checks}",
                  "both": f"sign-off run {arguments.run} and own checks in {arguments.checks}"}[source]
        rows.append([target, limit, text, origin, commit, result])
        if index == len(TARGETS):
            # Sign-off checks that no target above reads get a row each.
            for name in sorted(set(report["checks"]) - sources.used_checks):
                measures.append((f"Sign-off check {name}", "pass or n/a", lambda s, name=name: sign_off_check(s, name), "signoff"))

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["target", "limit", "measured", "run", "commit", "result"])
        writer.writerows(rows)
    for row in rows:
        print(f"{row[5]:<7} {row[0]}: {row[2]}")
    counts = {result: sum(row[5] == result for row in rows) for result in ("pass", "listed", "miss", "report")}
    print(f"{len(rows)} targets of {level}: {counts['pass']} pass, {counts['listed']} listed, {counts['miss']} miss"
          + (f", {counts['report']} reported without a bound" if counts["report"] else "") + f"; written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
