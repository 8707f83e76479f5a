"""Constraint sets of the engine's views, cut from the layout flow's SDC."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

MODE_SWITCH = """# Sign-off passes SIGNOFF_MODE. Without it the file gives the layout flow's
# set: functional clocks, with scan_en and test_mode left free.
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
"""

DRIVING_CELL = re.compile(r"^set_driving_cell .*\n", re.M)

# From the helper's source line to the end of the block that sets core, ring
# and tap, the flat timing check's branch included.
BUDGET_REFERENCE = re.compile(r"^source /opt/signoff/sdc\.tcl\n.*?^  set tap \[at_mean_arrival tck\]\n\}\n", re.M | re.S)

FILTER_DERATE = """# The filter macros have a typical view only, so they take twice the derate
# of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
"""

SLICE_SCAN_OUTPUTS = "  set_case_analysis 0 [get_pins u_slice*/scan_out*]\n"

CLOCKS = ("clk_core", "clk_ring", "tck")
CORNERS = ("slow", "typical", "fast")


def replace_once(text, old, new, what):
    count = text.count(old) if isinstance(old, str) else len(old.findall(text))
    if count != 1:
        sys.exit(f"views_sdc: {what} found {count} times in the flow SDC, expected once")
    if isinstance(old, str):
        return text.replace(old, new)
    return old.sub(lambda match: new, text)


def read_references(paths):
    table = {}
    for item in paths:
        corner, path = item.split("=", 1)
        if corner not in CORNERS:
            sys.exit(f"views_sdc: unknown corner {corner}")
        table[corner] = {}
        for line in Path(path).read_text().splitlines():
            words = line.split("\t")
            if len(words) != 4:
                sys.exit(f"views_sdc: cannot read '{line}' in {path}")
            clock, pin, early, late = words
            table[corner][clock] = (pin, float(early), float(late))
        missing = [clock for clock in CLOCKS if clock not in table[corner]]
        if missing:
            sys.exit(f"views_sdc: {path} has no arrival for {' '.join(missing)}")
    missing = [corner for corner in CORNERS if corner not in table]
    if missing:
        sys.exit(f"views_sdc: no reference arrivals for {' '.join(missing)}")
    return table


def reference_block(table):
    lines = [
        "# The port budgets count from the mean clock arrival at the engine's",
        "# registers, while its Liberty arcs start at its clock ports. Each clock's",
        "# source latency is therefore set back by the arrival at the register",
        "# nearest the mean (early against late, so that setup and hold both see",
        "# it), and the port delays leave that latency out. The arrivals come from",
        "# the routed engine with its parasitics, in one session for each corner.",
        "if {![info exists hjp_engine_corner] || $hjp_engine_corner ni {slow typical fast}} {",
        "  error \"hjp_engine constraints: set hjp_engine_corner to slow, typical or fast\"",
        "}",
        "set reference_arrival {",
    ]
    for corner in CORNERS:
        entries = " ".join(f"{clock} {{{table[corner][clock][1]:.2f} {table[corner][clock][2]:.2f}}}"
                           for clock in CLOCKS)
        lines.append(f"  {corner} {{{entries}}}")
    lines += [
        "}",
        "foreach clock {clk_core clk_ring tck} {",
        "  lassign [dict get $reference_arrival $hjp_engine_corner $clock] early late",
        "  set_clock_latency -source -early [expr {-$late}] [get_clocks $clock]",
        "  set_clock_latency -source -late [expr {-$early}] [get_clocks $clock]",
        "}",
        "set core {-clock clk_core -source_latency_included}",
        "set ring {-clock clk_ring -source_latency_included}",
        "set tap {-clock tck -source_latency_included}",
        "",
    ]
    return "\n".join(lines)


# Every SDC command is logged with its arguments and the helper is not read,
# so that two modes compare by what they apply, not by their text.
TRACE = """
rename source tcl_source
proc source {path} {}
proc unknown {args} {
  puts [join $args " "]
  return "\\[[join $args " "]\\]"
}
tcl_source [lindex $argv 0]
"""


def applied(flow_sdc, mode):
    environment = dict(os.environ, SIGNOFF_MODE=mode)
    result = subprocess.run(["tclsh", "/dev/stdin", flow_sdc], input=TRACE, capture_output=True,
                            text=True, env=environment)
    if result.returncode != 0:
        sys.exit(f"views_sdc: the flow SDC stops in {mode} mode: {result.stderr.strip()[:200]}")
    return result.stdout.splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-sdc", required=True)
    parser.add_argument("--mode", required=True, choices=["views", "func", "shift", "mbist"])
    parser.add_argument("--view-mode", default="flow", choices=["flow", "shift"],
                        help="mode of the timing views' constraints (--mode views)")
    parser.add_argument("--same-as", help="with --mode, check that the mode applies this mode's constraints")
    parser.add_argument("--reference", action="append", default=[], help="CORNER=FILE of reference arrivals")
    parser.add_argument("--header")
    parser.add_argument("--out")
    args = parser.parse_args()

    # A mode that applies another's constraints is timed by that mode's views.
    if args.same_as:
        ours = applied(args.flow_sdc, args.mode)
        theirs = applied(args.flow_sdc, args.same_as)
        if ours != theirs:
            changed = [line for line in ours if line not in theirs] + [line for line in theirs if line not in ours]
            sys.exit(f"views_sdc: {args.mode} applies other constraints than {args.same_as} "
                     f"({len(changed)} commands, first '{changed[0][:100] if changed else 'order'}'), "
                     f"so it needs timing views of its own")
        print(f"views_sdc: {args.mode} applies the {len(ours)} SDC commands of {args.same_as}")
        return
    if not (args.header and args.out):
        parser.error("--header and --out are needed")

    text = Path(args.flow_sdc).read_text()
    header = "".join(f"# {line}\n" for line in args.header.split("\n"))

    if args.mode == "views":
        # Layout flow's set, or shift, without port drivers, for write_timing_model.
        fixed = {"flow": "# The layout flow's set, with scan_en and test_mode left free.\nset sdc_mode flow\n",
                 "shift": "# Shift, with scan_en and test_mode held high.\nset sdc_mode shift\n"}
        text = replace_once(text, MODE_SWITCH, fixed[args.view_mode], "the mode switch")
        text = replace_once(text, DRIVING_CELL, "", "set_driving_cell")
    else:
        table = read_references(args.reference)
        text = replace_once(text, MODE_SWITCH, f"set sdc_mode {args.mode}\n", "the mode switch")
        text = replace_once(text, BUDGET_REFERENCE, reference_block(table), "the budget reference")
        text = replace_once(text, FILTER_DERATE,
                            "# The engine's arcs already hold its own derates.\n"
                            "set_timing_derate -early 1.0 -cell_delay [get_lib_cells */hjp_engine]\n"
                            "set_timing_derate -late 1.0 -cell_delay [get_lib_cells */hjp_engine]\n",
                            "the filter macro derate")
        text = replace_once(text, SLICE_SCAN_OUTPUTS,
                            "  # Every scan output is gated low by test_mode inside the engine, which\n"
                            "  # its Liberty arcs do not hold.\n"
                            "  set_false_path -to [get_ports scan_out*]\n",
                            "the slices' scan outputs")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(header + text)


if __name__ == "__main__":
    main()
