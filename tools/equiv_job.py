import argparse


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--clocks", nargs="+", required=True)
parser.add_argument("--held", nargs="*", default=[])
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--hints", required=True)
parser.add_argument("--wall", type=int, required=True)
parser.add_argument("--threads", type=int, required=True)
args = parser.parse_args()

held = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.held))
lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {quoted(args.libs)}",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    f"clock: {quoted(args.clocks)}",
]

# the control rule is for one clock, so several clocks go without it
if len(args.clocks) > 1:
    lines.append("control_rule: off")
if held:
    lines.append(f"constants: {{{held}}}")
lines += [
    f"hints: ['{args.hints}']",
    f"budget_wall_s: {args.wall}",
    f"threads: {args.threads}",
    "report_json: report.json",
    "log_file: equiv.log",
]
print("\n".join(lines))
