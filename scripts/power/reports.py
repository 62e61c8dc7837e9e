#!/usr/bin/env python3
import argparse
import json
import os
import sys
import textwrap

RUNS = ("workload", "quarter", "idle")
REPORTED = {
    "idle": "idle (clocks running, no draw)",
    "quarter": "quarter load (one index beat every four cycles)",
}
GROUPS = (("clock tree", "Clock"), ("registers", "Sequential"), ("logic", "Combinational"))
SECTIONS = ("RUN", "POWER BY GROUP", "SHARE OF FULL LOAD", "MACRO ENABLES", "ESTIMATES")


class Missing(Exception):
    pass


def need(table, *keys):
    value = table
    trail = []
    for key in keys:
        trail.append(str(key))
        if not isinstance(value, dict) or key not in value or value[key] is None:
            raise Missing(f"no {'.'.join(trail)} in the summary")
        value = value[key]
    return value


def prose(text, indent=""):
    return textwrap.wrap(text, 96, initial_indent=indent, subsequent_indent=" " * len(indent))


def milliwatts(watts):
    return f"{1e3 * watts:.3f} mW"


# RUN FACTS
def run_section(summary, name):
    run = need(summary, "runs", name)
    full = need(summary, "runs", need(summary, "full_load"))
    netlist = need(summary, "netlist")
    spef = need(summary, "spef")
    corner = need(summary, "corner")
    macro_corner = need(summary, "macro_corner")
    start, end = window(run, name)
    full_start, full_end = window(full, "full load")
    period = need(summary, "period_ns")
    lines = [
        f"{'Netlist':<13}{need(netlist, 'path')} (sha256 {need(netlist, 'sha256')[:16]})",
        f"{'Parasitics':<13}{need(spef, 'path')} (sha256 {need(spef, 'sha256')[:16]})",
        f"{'Corner':<13}{need(corner, 'name')}, {need(corner, 'voltage'):g} V, {need(corner, 'temperature'):g} C "
        f"for the standard cells; SRAM macros {need(macro_corner, 'name')} "
        f"({need(macro_corner, 'voltage'):g} V, {need(macro_corner, 'temperature'):g} C)",
        f"{'Activity':<13}bench run {' '.join(need(run, 'plusargs'))} on the netlist, {need(run, 'bench')}",
        f"{'Window':<13}{start:.0f} to {end:.0f} ns ({(end - start) / period:.0f} gclk cycles), "
        f"from FIGURE {' and '.join(need(run, 'window_figures'))}",
        f"{'Full load':<13}bench run {' '.join(need(full, 'plusargs'))}, {need(full, 'bench')}, "
        f"window {full_start:.0f} to {full_end:.0f} ns",
    ]
    if summary.get("clock_slew_ps") is not None:
        lines.append(f"{'Clock slew':<13}assigned {summary['clock_slew_ps']:g} ps on the clock network")
    return lines


def window(run, name):
    edges = run.get("window_ns")
    if edges is None:
        raise Missing(f"no window for the {name} run in the summary")
    if not isinstance(edges, list) or len(edges) != 2:
        raise Missing(f"the {name} window is not a pair of times")
    start, end = (float(edge) for edge in edges)
    if end <= start:
        raise Missing(f"the {name} window {start:.0f} to {end:.0f} ns is empty")
    return start, end


# POWER BY GROUP
def group_section(summary, name):
    run = need(summary, "runs", name)
    full = need(summary, "runs", need(summary, "full_load"))
    lines = [f"{'group':<18}{name:>14}{'full load':>14}{'of full load':>15}"]
    for label, group in GROUPS:
        value = need(run, "groups_w", group, "total")
        reference = need(full, "groups_w", group, "total")
        lines.append(f"{label:<18}{milliwatts(value):>14}{milliwatts(reference):>14}{share(value, reference):>15}")
    standard = need(run, "standard_w")
    full_standard = need(full, "standard_w")
    lines.append(f"{'standard cells':<18}{milliwatts(standard):>14}{milliwatts(full_standard):>14}"
                 f"{share(standard, full_standard):>15}")
    macro = need(run, "groups_w", "Macro", "total")
    lines.append(f"{'macros':<18}{milliwatts(macro):>14}{milliwatts(need(full, 'groups_w', 'Macro', 'total')):>14}"
                 f"{'':>15}")
    lines.append(f"{'total':<18}{milliwatts(need(run, 'total_w')):>14}{milliwatts(need(full, 'total_w')):>14}{'':>15}")
    lines.append("")
    lines += prose("The groups are the power tool's. The clock tree holds the buffers, inverters and clock gates "
                   "of the clock network, registers are the flops and latches with their clock pins, and logic is "
                   "every other standard cell. Standard-cell power is the sum of the three.")
    return lines


def share(value, reference):
    if reference <= 0:
        raise Missing("a full-load figure of zero")
    return f"{100 * value / reference:.1f}%"


# SHARE OF FULL LOAD
def budget_section(summary, name, verdicts):
    run = need(summary, "runs", name)
    full = need(summary, "runs", need(summary, "full_load"))
    limit = need(summary, "limits", name)
    percent = 100 * need(run, "standard_w") / need(full, "standard_w")
    verdict = "PASS" if percent <= limit else "FAIL"
    verdicts.append((f"{name} standard-cell power {percent:.1f}% of full load (limit {limit:g}%)", verdict))
    lines = [f"Standard-cell power is {milliwatts(need(run, 'standard_w'))}, {percent:.1f}% of the "
             f"{milliwatts(need(full, 'standard_w'))} at full load (limit {limit:g}%): {verdict}"]
    if name == "idle":
        asserted = sum(entry["rises"] for entry in need(run, "macro_enables").values())
        allowed = need(summary, "limits", "idle_macro_enables")
        verdict = "PASS" if asserted <= allowed else "FAIL"
        verdicts.append((f"idle macro enable assertions {asserted} (limit {allowed})", verdict))
        lines.append(f"Macro enable assertions in the window: {asserted} (limit {allowed}): {verdict}")
    return lines


# MACRO ENABLES
def enable_section(summary, name):
    run = need(summary, "runs", name)
    enables = need(run, "macro_enables")
    if not enables:
        raise Missing(f"no macro enable in the {name} run")
    start, end = window(run, name)
    lines = [f"{'instance':<40}{'cell':<18}{'assertions':>11}{'high (ns)':>11}{'of window':>11}"]
    for instance in sorted(enables):
        entry = enables[instance]
        high = need(entry, "high_ns")
        lines.append(f"{instance:<40}{need(entry, 'cell'):<18}{need(entry, 'rises'):>11}{high:>11.1f}"
                     f"{100 * high / (end - start):>10.1f}%")
    if all(entry["rises"] == 0 and entry["high_ns"] == 0 for entry in enables.values()):
        lines.append("")
        lines.append("No macro chip enable (ce_in) is asserted in the window.")
    return lines


# CLOCK TREE ABOVE THE LEAF GATES
def tree_section(summary, name):
    run = need(summary, "runs", name)
    full = need(summary, "runs", need(summary, "full_load"))
    tree = need(run, "clock_tree_w")
    cells = need(run, "clock_tree_cells")
    reference = need(full, "standard_w")
    lines = [f"{'part':<38}{'cells':>8}{'power':>14}{'of full load':>15}"]
    for part, value in tree.items():
        lines.append(f"{part:<38}{need(cells, part):>8}{milliwatts(value):>14}{share(value, reference):>15}")
    lines.append(f"{'total':<38}{sum(cells.values()):>8}{milliwatts(sum(tree.values())):>14}"
                 f"{share(sum(tree.values()), reference):>15}")
    lines.append("")
    lines += prose("Flops clocked above the leaf gates count with their whole internal power, gates and buffers "
                   "with their whole power. The plan puts this part at about 20% of full load (for information).")
    return lines


# ESTIMATES
def estimate_section(summary, name):
    run = need(summary, "runs", name)
    folder = os.path.join(summary["folder"], need(run, "reports"))
    views = ", ".join(need(summary, "macro_corner", "liberty"))
    items = [
        f"Macro power comes from the typical-only SRAM views ({views}) and is an estimate.",
        "Standard-cell power in every group, and so the share of full load, is an estimate too. The loads "
        "of the macro pins come from the same views, and the power tool takes no activity for the macro read "
        f"data ({need(run, 'pins_without_activity')} pins with the inverters and buffers that pass it on, listed in "
        f"{folder}/unknown.tsv), so the power of the cells they feed is understated.",
        f"Output pins whose activity the tool held below their rate in the dump (its slew limit): "
        f"{need(run, 'pins_held')} ({folder}/held_pins.tsv).",
    ]
    return [line for item in items for line in prose(item, "- ")]


# REPORTS
def write_report(summary, name, path, verdicts):
    sections = [("RUN", run_section), ("POWER BY GROUP", group_section), ("MACRO ENABLES", enable_section),
                ("SHARE OF FULL LOAD", None), ("ESTIMATES", estimate_section)]
    if name == "quarter":
        sections.insert(2, ("CLOCK TREE ABOVE THE LEAF GATES", tree_section))
    text = [f"grunion_vru power at {REPORTED[name]}, against full load (bench run {need(summary, 'full_load')})", ""]
    for heading, build in sections:
        try:
            body = budget_section(summary, name, verdicts) if build is None else build(summary, name)
        except (Missing, KeyError, TypeError, ValueError) as problem:
            raise Missing(f"{name} report, section {heading}: {problem}")
        text += [heading] + body + [""]
    with open(path, "w") as handle:
        handle.write("\n".join(line.rstrip() for line in text))

    # Read back, so that a report is never left without one of its sections
    with open(path) as handle:
        found = {line.rstrip("\n") for line in handle}
    for heading in SECTIONS:
        if heading not in found:
            raise Missing(f"{path} lacks its {heading} section")


def share_table(summary):
    full = need(summary, "runs", need(summary, "full_load"))
    lines = [f"{'run':<10}{'bench':<7}{'window (ns)':<16}{'clock tree':>12}{'registers':>12}{'logic':>12}"
             f"{'std cells':>12}{'macros':>12}{'of full load':>14}{'limit':>7}"]
    for name in RUNS:
        run = need(summary, "runs", name)
        start, end = window(run, name)
        groups = [need(run, "groups_w", group, "total") for _, group in GROUPS]
        limit = summary.get("limits", {}).get(name)
        lines.append(f"{name:<10}{need(run, 'bench'):<7}{f'{start:.0f} to {end:.0f}':<16}"
                     + "".join(f"{1e3 * value:>9.3f} mW" for value in groups)
                     + f"{1e3 * need(run, 'standard_w'):>9.3f} mW{1e3 * need(run, 'macro_w'):>9.3f} mW"
                     + f"{share(need(run, 'standard_w'), need(full, 'standard_w')):>14}"
                     + (f"{limit:>6g}%" if limit is not None else f"{'':>7}"))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Idle and quarter-load power reports from a power_share run.")
    parser.add_argument("power", help="power_share output folder that holds summary.json")
    parser.add_argument("--out", help="folder for the reports (default: POWER/reports)")
    arguments = parser.parse_args()
    out = arguments.out or os.path.join(arguments.power, "reports")
    problems = []

    path = os.path.join(arguments.power, "summary.json")
    try:
        with open(path) as handle:
            summary = json.load(handle)
    except (OSError, json.JSONDecodeError) as problem:
        print(f"POWER REPORTS FAIL: cannot read {path}: {problem}")
        sys.exit(1)
    summary["folder"] = os.path.normpath(arguments.power)

    # RUNS AND WINDOWS
    for name in RUNS:
        try:
            run = need(summary, "runs", name)
            window(run, name)
            need(run, "standard_w")
            if need(run, "bench") != "PASS":
                problems.append(f"the {name} bench run did not pass")
        except Missing as problem:
            problems.append(str(problem))
    for failure in summary.get("failures", []):
        problems.append(f"power_share: {failure}")

    # REPORT FILES
    os.makedirs(out, exist_ok=True)
    verdicts = []
    for name in REPORTED:
        report = os.path.join(out, f"{name}.txt")
        if os.path.isfile(report):
            os.remove(report)
        try:
            write_report(summary, name, report, verdicts)
        except (Missing, OSError) as problem:
            problems.append(str(problem))
            if os.path.isfile(report):
                os.remove(report)

    # SHARE TABLE
    print(f"Power of {summary.get('netlist', {}).get('path', '?')} with {(summary.get('spef') or {}).get('path', '?')}, "
          f"standard cells at the typical corner; every figure is an estimate (typical-only SRAM views)")
    print()
    try:
        print("\n".join(line.rstrip() for line in share_table(summary)))
    except (Missing, KeyError, TypeError, ValueError) as problem:
        problems.append(f"share table: {problem}")
    print()
    for line, verdict in verdicts:
        print(f"{verdict}  {line}")
        if verdict != "PASS":
            problems.append(line)
    for name in REPORTED:
        report = os.path.join(out, f"{name}.txt")
        if os.path.isfile(report):
            print(f"report {report}")

    print()
    if problems:
        print(f"POWER REPORTS FAIL: {len(problems)} problem(s)")
        for problem in problems:
            print(f"  {problem}")
        sys.exit(1)
    print("POWER REPORTS PASS")


if __name__ == "__main__":
    main()
