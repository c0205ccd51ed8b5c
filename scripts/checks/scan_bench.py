import argparse
import re
import sys
from pathlib import Path

BENCH = """`timescale 1ns/1ps

module htf_scan_tb;

  localparam int CHAINS = {chains};
  localparam int LONGEST = {longest};
  localparam int CYCLES = 2 * LONGEST + 64;
  localparam real PERIOD = 10.0;
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit PARITY [CHAINS] = '{{{parities}}};

{declarations}
  logic [CHAINS-1:0] stream [CYCLES];
  int measured [CHAINS];
  int mismatches [CHAINS];
  logic steady [CHAINS];
  int first_fault = -1;

  {top} dut (
{connections}
  );

  initial begin
{clock_start}
    forever begin
      #(PERIOD / 2);
{clock_toggle}
    end
  end

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      mismatches[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++)
      stream[cycle] = CHAINS'({{$urandom, $urandom}});
    {enable} = 1'b1;

    // flush, then one marker bit per chain
    scan_in = '0;
    repeat (LONGEST + 2) @(negedge {first_clock});
    for (int chain = 0; chain < CHAINS; chain++)
      steady[chain] = scan_out[chain];
    scan_in = '1;
    for (int cycle = 1; cycle <= LONGEST + 2; cycle++) begin
      @(negedge {first_clock});
      scan_in = '0;
      for (int chain = 0; chain < CHAINS; chain++)
        if (measured[chain] < 0 && scan_out[chain] !== steady[chain])
          measured[chain] = cycle;
    end

    // random pattern, each output against its input LENGTH cycles before
    repeat (LONGEST + 2) @(negedge {first_clock});
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (cycle >= LENGTH[chain] && scan_out[chain] !== (stream[cycle - LENGTH[chain]][chain] ^ PARITY[chain]))
          mismatches[chain]++;
      scan_in = stream[cycle];
      @(negedge {first_clock});
    end

    $display("chain   length measured  parity   steady  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d %8d %8d %8d        %b %11d", chain, LENGTH[chain], measured[chain], PARITY[chain],
               steady[chain], mismatches[chain]);
      if (first_fault < 0 && (measured[chain] != LENGTH[chain] || steady[chain] !== PARITY[chain]
                              || mismatches[chain] != 0))
        first_fault = chain;
    end
    if (first_fault < 0)
      $display("CHECK scan PASS");
    else begin
      $display("CHECK scan FAIL: chain %0d shifts in %0d cycles with %b after zeros and %0d mismatches, the database gives %0d and %0d",
               first_fault, measured[first_fault], steady[first_fault], mismatches[first_fault],
               LENGTH[first_fault], PARITY[first_fault]);
      $error("scan chains differ from the database");
    end
    $finish;
  end

endmodule
"""


def read_ports(netlist, top):
    text = Path(netlist).read_text()
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"no module {top} in {netlist}")
    ports = []
    for direction, width, names in re.findall(r"(?m)^\s*(input|output)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                             match.group(1)):
        for name in names.split(","):
            ports.append((direction, width.replace(" ", ""), name.strip()))
    if not ports:
        sys.exit(f"no ports in module {top}")
    return ports


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) < 3 or not all(word.isdigit() for word in words[:3]):
            sys.exit(f"cannot parse line {number} of {path}: {line!r}")
        chains[int(words[0])] = (int(words[1]), int(words[2]), words[3:])
    if not chains or sorted(chains) != list(range(len(chains))):
        sys.exit(f"chains in {path} are not numbered from 0")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("bench")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--block-chains", help="chains of the blocks that the top chains pass through")
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.top)
    chains = read_chains(args.chains)
    blocks = read_chains(args.block_chains) if args.block_chains else {}
    lengths = []
    parities = []
    for index in range(len(chains)):
        flops, inversions, passes = chains[index]
        for element in passes:
            bit = int(element.rsplit(":", 1)[1])
            if bit not in blocks:
                sys.exit(f"chain {index} passes a block whose chain {bit} is not listed")
            flops += blocks[bit][0]
            inversions += blocks[bit][1]
        lengths.append(flops)
        parities.append(inversions % 2)

    names = [name for _, _, name in ports]
    for needed in args.clocks + [args.enable, "scan_in", "scan_out"]:
        if needed not in names:
            sys.exit(f"no port {needed} on {args.top}")
    driven = set(args.clocks) | {args.enable, "scan_in"}
    declarations = []
    for direction, width, name in ports:
        words = " ".join(word for word in ("logic", width, name) if word)
        tie = " = '0" if direction == "input" and name not in driven else ""
        declarations.append(f"  {words}{tie};")
    declarations = "\n".join(declarations)
    connections = ",\n".join(f"    .{name}({name})" for name in names)

    Path(args.bench).write_text(BENCH.format(
        chains=len(chains),
        longest=max(lengths),
        lengths=", ".join(str(length) for length in lengths),
        parities=", ".join(f"1'b{parity}" for parity in parities),
        declarations=declarations,
        top=args.top,
        connections=connections,
        clock_start="\n".join(f"    {clock} = 1'b0;" for clock in args.clocks),
        clock_toggle="\n".join(f"      {clock} = !{clock};" for clock in args.clocks),
        enable=args.enable,
        first_clock=args.clocks[0],
    ))
    return 0


if __name__ == "__main__":
    sys.exit(main())
