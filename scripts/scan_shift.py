#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import json
import os
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CELL_MODELS = "platforms/asap7/verilog/stdcell"
VARIANTS = ["R", "L", "SL"]
TOP_CHAINS = 8
TOP_ACLK_CHAINS = [7]
TILE_CHAINS = 4

# Period of clk in the shift mode, in ns, and the bits checked at each chain's output
CLK_PERIOD = 10.0
CHECK_BITS = 640


def fail(message):
    print(f"SCAN SHIFT FAIL {message}")
    sys.exit(1)


def tile_chains(path):
    """Return [(scan_in, scan_out, flops)] from the tile's chain file."""
    with open(path) as handle:
        data = json.load(handle)
    chains = []
    for chain in data["chains"]:
        flops = len(chain["flops"])
        if chain["scan_out_inverted"] != flops % 2:
            fail(f"{path}: chain {chain['scan_in']} has {flops} flops but scan_out_inverted "
                 f"{chain['scan_out_inverted']}")
        chains.append((chain["scan_in"], chain["scan_out"], flops))
    return chains


def top_chains(path):
    """Return [(scan_in, scan_out, flops)] from the top's chain order, tile chains counted by their length."""
    flops = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            chain = int(row["chain"])
            flops[chain] = flops.get(chain, 0) + int(row["flops"])
    if sorted(flops) != list(range(TOP_CHAINS)):
        fail(f"{path}: chains {sorted(flops)}, expected 0 to {TOP_CHAINS - 1}")
    return [(f"scan_in[{chain}]", f"scan_out[{chain}]", flops[chain]) for chain in range(TOP_CHAINS)]


def write_cell_models(folder):
    """Write the kit's cell models for every threshold voltage, each flop with a clock-to-output delay.
    The delay keeps a zero-delay clock tree from racing the data along the chain."""
    source = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / CELL_MODELS
    files = sorted(source.glob("asap7sc7p5t_*.v")) + [source / "empty.v"]
    if not all(path.exists() for path in files) or len(files) < 2:
        fail(f"no cell models in {source}")
    models = []
    for path in files:
        text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #0.05 (\1, \2);", path.read_text())
        for variant in VARIANTS:
            target = folder / f"{path.stem}_{variant}.v"
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{variant}", text)

            # Keep the primitives of the cells once
            if variant != VARIANTS[0]:
                renamed = re.sub(r"^primitive .*?^endprimitive", "", renamed, flags=re.S | re.M)
            target.write_text(renamed)
            models.append(target)
    return models


def tile_chain_model(lengths):
    """Return a model of sado_tile that holds only its scan chains, each as long as the tile's own and inverting
    as often, for a top run that takes the tiles' chains as checked by their own run."""
    lines = [
        "`timescale 1ns/10ps",
        "",
        "module sado_tile (",
        "  input clk, input rst_n, input test_mode, input scan_en, input [3:0] scan_in, output [3:0] scan_out,",
        "  input job_in_valid, input [1:0] job_in_target, input [167:0] job_in_data,",
        "  output job_out_valid, output [1:0] job_out_target, output [167:0] job_out_data,",
        "  input [3:0] row_in_valid, input [11:0] row_in_index, input [255:0] row_in_data,",
        "  output [2:0] row_out_valid, output [8:0] row_out_index, output [191:0] row_out_data,",
        "  input res_in_valid, input [63:0] res_in_data, output res_out_valid, output [63:0] res_out_data",
        ");",
        "",
        "  assign {job_out_valid, job_out_target, job_out_data} = 0;",
        "  assign {row_out_valid, row_out_index, row_out_data} = 0;",
        "  assign {res_out_valid, res_out_data} = 0;",
    ]
    for chain, length in enumerate(lengths):
        lines += [
            "",
            f"  reg [{length - 1}:0] chain_{chain};",
            "",
            "  always @(posedge clk) begin",
            "    if (scan_en) begin",
            f"      chain_{chain} <= #0.05 {{chain_{chain}[{max(length - 2, 0)}:0], scan_in[{chain}]}};",
            "    end",
            "  end",
            "",
            f"  assign scan_out[{chain}] = chain_{chain}[{length - 1}] ^ 1'b{length % 2};",
        ]
    return "\n".join(lines + ["", "endmodule", ""])


def pattern(generator, length):
    """Return the checked bits, led by long zero runs, then the bits that flush them out."""
    bits = [0] * 300 + [1] + [0] * 120 + [1] * 40 + [0, 1] * 30
    bits += [generator.randrange(2) for _ in range(CHECK_BITS - len(bits))]
    return bits + [generator.randrange(2) for _ in range(length)]


def bench(level, chains, aclk_chains, patterns):
    """Return a testbench that shifts every chain at once and checks each scan_out bit."""
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_bench;", ""]
    lines.append("  reg clk = 1'b0;")
    lines.append("  reg rst_n = 1'b0;")
    lines.append("  reg test_mode = 1'b0;")
    lines.append("  reg scan_en = 1'b0;")
    lines.append(f"  reg [{len(chains) - 1}:0] scan_in = 0;")
    lines.append(f"  wire [{len(chains) - 1}:0] scan_out;")
    lines.append("  wire aclk;")
    lines.append("  integer errors = 0;")
    lines.append("  integer running = 0;")
    lines.append("")
    if level == "top":
        lines += [
            "  sado_top dut (",
            "    .clk (clk), .rst_n (rst_n), .s_axi_aresetn (1'b1), .s_axi_aclk (aclk),",
            "    .job_valid (1'b0), .job_data (176'd0), .fill_valid (1'b0), .fill_data (128'd0), .fill_addr (10'd0),",
            "    .res_credit (1'b0), .s_axi_awaddr (8'd0), .s_axi_awvalid (1'b0), .s_axi_wdata (32'd0),",
            "    .s_axi_wstrb (4'd0), .s_axi_wvalid (1'b0), .s_axi_bready (1'b0), .s_axi_araddr (8'd0),",
            "    .s_axi_arvalid (1'b0), .s_axi_rready (1'b0),",
            "    .test_mode (test_mode), .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out)",
            "  );",
        ]
    else:
        lines += [
            "  assign aclk = 1'b0;",
            "",
            "  sado_tile dut (",
            "    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .scan_en (scan_en),",
            "    .scan_in (scan_in), .scan_out (scan_out),",
            "    .job_in_valid (1'b0), .job_in_target (2'd0), .job_in_data (168'd0),",
            "    .row_in_valid (4'd0), .row_in_index (12'd0), .row_in_data (256'd0),",
            "    .res_in_valid (1'b0), .res_in_data (64'd0)",
            "  );",
        ]
    lines += ["", f"  always #{CLK_PERIOD / 2} clk = ~clk;", ""]

    for index, (scan_in, scan_out, flops) in enumerate(chains):
        bits = patterns[index]
        clock = "aclk" if index in aclk_chains else "clk"
        literal = "".join(str(bit) for bit in reversed(bits))
        lines += [
            f"  // Shift chain {index} on {clock}, {flops} flops, counting its shifts at the rising edge",
            f"  reg [{len(bits) - 1}:0] pattern_{index} = {len(bits)}'b{literal};",
            f"  integer shift_{index} = 0;",
            "",
            f"  always @(posedge {clock}) begin",
            "    if (scan_en) begin",
            f"      shift_{index} <= shift_{index} + 1;",
            "    end",
            "  end",
            "",
            f"  always @(negedge {clock}) begin",
            f"    if (shift_{index} > 0 && shift_{index} <= {len(bits)}) begin",
            f"      if (shift_{index} >= {flops} && scan_out[{index}] !== (pattern_{index}[shift_{index} - {flops}]"
            f" ^ 1'b{flops % 2})) begin",
            "        if (errors < 20) begin",
            f"          $display(\"FAIL chain {index}: bit %0d out as %b after %0d shifts\", "
            f"shift_{index} - {flops}, scan_out[{index}], shift_{index});",
            "        end",
            "        errors = errors + 1;",
            "      end",
            f"      if (shift_{index} < {len(bits)}) begin",
            f"        scan_in[{index}] = pattern_{index}[shift_{index}];",
            "      end else begin",
            f"        $display(\"chain {index}: %0d shifts checked at %0t\", shift_{index}, $time);",
            "        running = running - 1;",
            "      end",
            "    end",
            "  end",
            "",
        ]

    # Stop a run whose chains have not all finished in twice the cycles that the slowest needs (an aclk chain
    # takes two clk cycles a shift): a chain whose clock never runs would otherwise hang the run
    watchdog = 2 * max((2 if index in aclk_chains else 1) * len(bits) for index, bits in enumerate(patterns)) + 100
    lines += [
        "  // Report progress",
        "  integer cycle = 0;",
        "",
        "  always @(posedge clk) begin",
        "    cycle = cycle + 1;",
        "    if (cycle % 500 == 0) begin",
        "      $display(\"cycle %0d: %0d chains still shifting, %0d bits wrong\", cycle, running, errors);",
        "      $fflush;",
        "    end",
        f"    if (cycle > {watchdog}) begin",
        "      $display(\"SCAN SHIFT FAIL %0d chains still shifting after %0d cycles (a chain's clock does not run)\","
        " running, cycle);",
        "      $finish;",
        "    end",
        "  end",
        "",
        "  initial begin",
        "    // Clear the divider in functional mode, then shift with both resets deasserted",
        f"    running = {len(chains)};",
        "    repeat (4) @(negedge clk);",
        "    rst_n = 1'b1;",
        "    test_mode = 1'b1;",
        "    @(negedge clk);",
        f"    scan_in = {len(chains)}'b{''.join(str(patterns[index][0]) for index in reversed(range(len(chains))))};",
        "    scan_en = 1'b1;",
        "    $display(\"shifting %0d chains\", running);",
        "    wait (running == 0);",
        "    repeat (4) @(negedge clk);",
        "    if (errors == 0) begin",
        "      $display(\"SCAN SHIFT PASS\");",
        "    end else begin",
        "      $display(\"SCAN SHIFT FAIL %0d bits wrong\", errors);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build")
    parser.add_argument("--netlist", type=pathlib.Path, help="default: the level's final netlist")
    parser.add_argument("--tile-netlist", type=pathlib.Path,
                        help="a gate-level tile for the top run; default: a model of the tile's chains")
    parser.add_argument("--chains", type=pathlib.Path, help="default: the level's chain order from the flow")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    # Find the netlists and the chain order
    level_build = arguments.build / arguments.level
    netlist = arguments.netlist or level_build / "6_final.v"
    sources = [netlist]
    if arguments.level == "tile":
        chain_file = arguments.chains or level_build / "sado_tile_scan_chains.json"
        chains = tile_chains(chain_file) if chain_file.exists() else None
        aclk_chains = []
        expected_chains = TILE_CHAINS
    else:
        chain_file = arguments.chains or level_build / "scan_chains.tsv"
        chains = top_chains(chain_file) if chain_file.exists() else None
        aclk_chains = TOP_ACLK_CHAINS
        expected_chains = TOP_CHAINS
        tile_chain_file = arguments.build / "tile" / "sado_tile_scan_chains.json"
        sources.append(arguments.tile_netlist or tile_chain_file)
        sources += sorted((ROOT / "tb" / "models").glob("fake*.sv"))
    for path in sources + [chain_file]:
        if not path.exists():
            fail(f"{path} is missing")
    if len(chains) != expected_chains:
        fail(f"{chain_file} has {len(chains)} chains, expected {expected_chains}")
    for index, (scan_in, scan_out, flops) in enumerate(chains):
        print(f"chain {index}: {scan_in} to {scan_out}, {flops} flops")
        if flops < 1:
            fail(f"chain {index} has no flops")

    # Stand in for the tiles with their chains, as long as the tile's chain order gives them
    work = arguments.build / "scan_shift" / arguments.level
    (work / "models").mkdir(parents=True, exist_ok=True)
    if arguments.level == "top" and not arguments.tile_netlist:
        lengths = [flops for _, _, flops in tile_chains(tile_chain_file)]
        print(f"tiles stand in as chains of {', '.join(str(length) for length in lengths)} flops")
        (work / "tile_chains.v").write_text(tile_chain_model(lengths))
        sources[sources.index(tile_chain_file)] = work / "tile_chains.v"

    # Write the cell models, patterns and bench
    models = write_cell_models(work / "models")
    generator = random.Random(arguments.seed)
    patterns = [pattern(generator, flops) for _, _, flops in chains]
    (work / "bench.v").write_text(bench(arguments.level, chains, aclk_chains, patterns))

    # Compile and run
    print(f"compiling {', '.join(str(path) for path in sources)} with Icarus")
    compile_log = work / "compile.log"
    command = ["iverilog", "-g2012", "-o", str(work / "sim"), "-s", "scan_shift_bench", str(work / "bench.v")]
    command += [str(path) for path in sources + models]
    with open(compile_log, "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            print(compile_log.read_text()[-4000:])
            fail("the netlist does not compile")
    print("shifting")
    run_log = work / "run.log"
    with open(run_log, "w") as handle:
        process = subprocess.Popen(["vvp", "-n", str(work / "sim")], stdout=subprocess.PIPE, text=True)
        for line in process.stdout:
            print(line, end="", flush=True)
            handle.write(line)
        process.wait()
    if "SCAN SHIFT PASS" not in run_log.read_text() or process.returncode != 0:
        fail(f"see {run_log}")


if __name__ == "__main__":
    main()
