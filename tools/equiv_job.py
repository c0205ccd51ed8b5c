import argparse


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--golden", nargs="+", required=True)
parser.add_argument("--candidate", nargs="+", required=True)
parser.add_argument("--paired", action="store_true")
parser.add_argument("--cloned-gates", action="store_true")
parser.add_argument("--hints")
parser.add_argument("--findings")
parser.add_argument("--clocks", nargs="+", required=True)
parser.add_argument("--held", nargs="*", default=[])
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--wall", type=int, required=True)
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--name", required=True)
args = parser.parse_args()

# An x of the RTL, such as a read past the end of an array, may be any
# value in the netlist, as the reference's findings ask. Without one the
# netlist must agree whatever the x holds.
golden_x = "free"
if args.findings:
    kinds = {line.split()[0] for line in open(args.findings) if line.strip()}
    if kinds & {"x", "undriven", "full_case", "parallel_case"}:
        golden_x = "dont_care"

lines = [
    "input_paths:",
    f"  - {quoted(args.golden)}",
    f"  - {quoted(args.candidate)}",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {quoted(args.libs)}",
]

# netlists that differ only in their clock gate copies, register by
# register, or the RTL against a netlist with free registers
if args.paired:
    lines.append("registers: paired")
    if args.cloned_gates:
        lines.append("cloned_gates: allow")
else:
    lines += ["mode: replace", f"golden_x: {golden_x}", "coarse_cells: true"]
lines.append(f"clock: {quoted(args.clocks)}")

# the control rule is for one clock, so several clocks go without it
if len(args.clocks) > 1:
    lines.append("control_rule: off")
if args.held:
    held = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.held))
    lines.append(f"constants: {{{held}}}")
if args.hints:
    lines.append(f"hints: ['{args.hints}']")
lines += [
    f"budget_wall_s: {args.wall}",
    f"threads: {args.threads}",
    f"report_json: {args.name}.json",
    f"log_file: {args.name}.log",
]
print("\n".join(lines))
