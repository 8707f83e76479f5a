"""Write the job file that proves a netlist equal to the reference of its RTL."""

import argparse
import pathlib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--job", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--held", default="")
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    options = parser.parse_args()

    job = pathlib.Path(options.job)
    findings = (job.parent / "in" / "ref.findings").read_text().split("\n")
    loose = any(line.split(" ")[0] in ("x", "undriven", "full_case", "parallel_case") for line in findings)

    def listed(words):
        return "[" + ", ".join(f"'{word}'" for word in words.split()) + "]"

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {listed(options.libs)}",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: {listed(options.clocks)}",
        "control_rule: off",
        "hints: ['in/stages']",
        f"budget_wall_s: {options.wall}",
        f"threads: {options.threads}",
        "report_json: report.json",
    ]
    if options.held:
        lines.append("constants: {" + ", ".join(f"{name}: 0" for name in options.held.split()) + "}")
    job.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
