#!/usr/bin/env python3
"""Reset structure of rxfe with test_mode low: no asynchronous clear or set, and each reset port feeds two-flop synchronizers only.

Usage: scripts/reset_check.py [FILE...]   (each FILE replaces the design file of the same name)
"""
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "build", "reset_check")
RESET_PORTS = ["core_rst_n", "ring_rst_n"]
ASYNC_TYPES = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sr",
               "$adlatch", "$dlatchsr", "$_ALDFF_PP_", "$_SR_PP_"}
PLAIN_FLOP = "$dff"

BLACKBOXES = """\
(* blackbox *) module ICGx1_ASAP7_75t_R(input CLK, input ENA, input SE, output GCLK); endmodule
(* blackbox *) module fakeregfile_64x64(input rclk, input ren_in, input [5:0] raddr_in, output [63:0] rdata_out, input wclk, input wen_in, input [5:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in); endmodule
(* blackbox *) module fakeregfile_128x64(input rclk, input ren_in, input [6:0] raddr_in, output [63:0] rdata_out, input wclk, input wen_in, input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in); endmodule
(* blackbox *) module fakeram_256x128(input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in, output [127:0] rd_out); endmodule
"""


def fail(message):
    print(f"RESET CHECK FAIL: {message}")
    sys.exit(1)


def design_files(replacements):
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = [os.path.join(ROOT, name) for name in json.load(handle)["files"]]
    for replacement in replacements:
        path = os.path.abspath(replacement)
        matches = [k for k, name in enumerate(files) if os.path.basename(name) == os.path.basename(path)]
        if len(matches) != 1 or not os.path.isfile(path):
            fail(f"{replacement} replaces no design file")
        files[matches[0]] = path
    return files


def elaborate(files):
    if shutil.which("yosys") is None:
        fail("yosys not found")
    os.makedirs(OUT, exist_ok=True)
    blackboxes = os.path.join(OUT, "blackboxes.v")
    netlist = os.path.join(OUT, "rxfe.json")
    log = os.path.join(OUT, "yosys.log")
    with open(blackboxes, "w") as handle:
        handle.write(BLACKBOXES)
    if os.path.exists(netlist):
        os.remove(netlist)

    # test_mode becomes a constant 0, so the scan bypass of each synchronizer folds away
    script = "; ".join([
        f"read_verilog -sv {blackboxes}",
        f"read_slang {' '.join(files)}",
        "hierarchy -top rxfe",
        "proc",
        "chformal -remove",
        "flatten",
        "cd rxfe",
        "delete -port w:test_mode",
        "connect -set test_mode 1'b0",
        "opt_clean",
        "opt_expr",
        "opt_clean",
        "cd",
        f"write_json {netlist}",
    ])
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0 or not os.path.exists(netlist):
        fail(f"elaboration, see {log}")
    with open(netlist) as handle:
        modules = json.load(handle)["modules"]
    if "rxfe" not in modules:
        fail("no module rxfe in the elaborated netlist")
    return modules["rxfe"]


def main():
    top = elaborate(design_files(sys.argv[1:]))
    cells = top.get("cells", {})
    netnames = top.get("netnames", {})
    ports = top.get("ports", {})
    if not cells or not netnames:
        fail("the elaborated netlist holds no cells")

    # Each bit's name, preferring names without a $ (the RTL's own)
    bit_name = {}
    for name, net in sorted(netnames.items(), key=lambda item: (item[0].startswith("$"), item[0])):
        for bit in net["bits"]:
            if isinstance(bit, int) and bit not in bit_name:
                bit_name[bit] = name

    # Readers of every bit: (cell, port)
    readers = {}
    for cell_name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port, "input") != "input":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    readers.setdefault(bit, []).append((cell_name, port))

    problems = []

    # No asynchronous clear or set anywhere
    flops = 0
    for cell_name, cell in cells.items():
        if cell["type"] in ASYNC_TYPES:
            q = cell["connections"].get("Q", [None])[0]
            problems.append(f"{cell['type']} with an asynchronous clear or set at {bit_name.get(q, cell_name)}")
        if cell["type"] == PLAIN_FLOP or cell["type"] in ASYNC_TYPES:
            flops += 1
    if flops == 0:
        fail("no flip-flop found in the elaborated netlist")

    # Each reset port reaches only the D input of a first stage whose output feeds only a second stage
    top_outputs = {bit for port in ports.values() if port["direction"] == "output"
                   for bit in port["bits"] if isinstance(bit, int)}
    for port_name in RESET_PORTS:
        if port_name not in ports or len(ports[port_name]["bits"]) != 1:
            fail(f"no one-bit port {port_name}")
        bit = ports[port_name]["bits"][0]
        first_stages = readers.get(bit, [])
        if not first_stages:
            problems.append(f"{port_name} reaches nothing")
        for cell_name, pin in first_stages:
            cell = cells[cell_name]
            if cell["type"] != PLAIN_FLOP or pin != "D":
                problems.append(f"{port_name} reaches pin {pin} of {cell['type']} {cell_name}")
                continue
            stage1 = cell["connections"]["Q"][0]
            second = readers.get(stage1, [])
            if stage1 in top_outputs or len(second) != 1:
                problems.append(f"first stage {bit_name.get(stage1)} feeds {len(second)} pins, not one second stage")
                continue
            second_cell = cells[second[0][0]]
            if second_cell["type"] != PLAIN_FLOP or second[0][1] != "D":
                problems.append(f"first stage {bit_name.get(stage1)} feeds pin {second[0][1]} of {second_cell['type']}")
                continue
            stage2 = second_cell["connections"]["Q"][0]
            print(f"{port_name}: {bit_name.get(stage1)} -> {bit_name.get(stage2)}")

    for problem in problems:
        print(problem)
    if problems:
        fail(f"{len(problems)} reset paths with an asynchronous clear, set or bypass")
    print(f"RESET CHECK PASS: {flops} flip-flop cells, none with an asynchronous clear or set")


if __name__ == "__main__":
    main()
