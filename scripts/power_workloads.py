#!/usr/bin/env python3
# Power of the three workloads

import argparse
import os
import re
import subprocess
import sys

WORKLOADS = ("workload", "two_blocks", "idle")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_MODELS = [
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
BENCH = ["tb/udb_block_model.sv", "tb/udb_fabric_model.sv", "tb/udb_engine_model.sv",
         "tb/udb_spi_peer.sv", "tb/udb_chip_tb.sv"]
VERILATOR_OPTIONS = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                     "-Wno-ASSIGNIN", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN", "--timescale", "1ns/1ps",
                     "+define+FUNCTIONAL", "--top-module", "power_top", "--trace-saif", "--trace-underscore",
                     "-Wno-LATCH", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O1"]

# Clock gates, which the cell models from Liberty leave out
CLOCK_GATE_MODELS = """
module sg13g2_lgcp_1 (GATE, CLK, GCLK);
    input GATE, CLK;
    output GCLK;
    reg enable;
    always @* if (!CLK) enable = GATE;
    assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
    input GATE, SCE, CLK;
    output GCLK;
    reg enable;
    always @* if (!CLK) enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule
"""

# Bond pads, which stand in the final netlist as cells of metal alone
BOND_PAD_MODEL = """
module bondpad_70x70 (pad);
    inout pad;
endmodule
"""

# The bench under a top that dumps the activity of one window
# The bench itself writes no file, so the dump starts here at the window's
# first time and the run ends at its last.
WRAPPER = """
module power_top;
    udb_chip_tb bench ();
    string dump_file;
    real from_ns;
    real to_ns;
    initial begin
        if ($value$plusargs("dump_file=%s", dump_file)
            && $value$plusargs("dump_from_ns=%f", from_ns)
            && $value$plusargs("dump_to_ns=%f", to_ns)) begin
            #(from_ns);
            $dumpfile(dump_file);
            $dumpvars(0, bench.dut);
            #(to_ns - from_ns);
            $dumpflush;
            $finish;
        end
    end
endmodule
"""


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def run(command, log):
    print(f"running {' '.join(command[:3])} ... > {log}", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        print("".join(tail), end="")
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    with open(log) as handle:
        return handle.read()


def trim_saif(path, from_ns):
    # Take the time before the window out of the SAIF
    # The simulator counts the time from zero up to the first dump as time
    # at 0 and gives the whole run as the duration, which would dilute every
    # toggle rate by the length of the set-up.
    offset = int(round(float(from_ns) * 1000))
    with open(path) as handle:
        text = handle.read()
    if "(TIMESCALE 1ps)" not in text:
        fail(f"{path} is not in picoseconds")
    text, count = re.subn(r"\(DURATION (\d+)\)", lambda match: f"(DURATION {int(match[1]) - offset})", text)
    if count != 1:
        fail(f"no duration in {path}")
    text = re.sub(r"\(T0 (\d+)\)", lambda match: f"(T0 {max(0, int(match[1]) - offset)})", text)
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="power of the three workloads on the final netlists")
    parser.add_argument("--out", default="build/checks/power")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off runs of both levels")
    parser.add_argument("--top-netlist")
    parser.add_argument("--block-netlist")
    parser.add_argument("--reuse", action="store_true", help="keep the activity of an earlier run")
    parser.add_argument("--activity", help="folder of that activity (default: --out)")
    parser.add_argument("--report", help="also write the power report to this file")
    parser.add_argument("--run", help="run name for the report")
    parser.add_argument("--commit", help="commit of the layouts for the report")
    arguments = parser.parse_args()
    folder = os.path.join(ROOT, arguments.out)
    os.makedirs(folder, exist_ok=True)
    top_netlist = arguments.top_netlist or os.path.join(arguments.signoff, "udb_chip", "layout", "final.v")
    block_netlist = arguments.block_netlist or os.path.join(arguments.signoff, "udb_block", "layout", "final.v")
    for netlist in (top_netlist, block_netlist):
        if not os.path.isfile(os.path.join(ROOT, netlist)):
            fail(f"missing netlist {netlist}")
    activity = os.path.join(ROOT, arguments.activity) if arguments.activity else folder
    if arguments.activity and not arguments.reuse:
        fail("--activity needs --reuse")

    # Refuse activity that is older than the netlists
    if arguments.reuse:
        newest = max(os.path.getmtime(os.path.join(ROOT, netlist)) for netlist in (top_netlist, block_netlist))
        for workload in WORKLOADS:
            dump = os.path.join(activity, f"{workload}.saif")
            if not os.path.isfile(dump):
                fail(f"no activity {dump} to reuse")
            if os.path.getmtime(dump) < newest:
                fail(f"{dump} is older than the netlists")
            print(f"reusing {dump}", flush=True)

    if not arguments.reuse:
        # Write the cell models and the dumping top
        library = f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
        cells = os.path.join(folder, "cells.v")
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {library}; write_verilog -noattr {cells}"],
            os.path.join(folder, "cells.log"))
        with open(cells, "a") as handle:
            handle.write(CLOCK_GATE_MODELS)
            handle.write(BOND_PAD_MODEL)
        wrapper = os.path.join(folder, "power_top.sv")
        with open(wrapper, "w") as handle:
            handle.write(WRAPPER)

        # Build the bench on the netlists
        # The testbench is a large coroutine that takes the compiler many
        # minutes to optimize, so the C++ is compiled with little optimization.
        pads = [f"{KIT}/sg13g2_io/verilog/sg13g2_io.v"]
        sources = [*SRAM_MODELS, cells, *pads, block_netlist, top_netlist, *BENCH, wrapper]
        bench = os.path.join(folder, "netlist", "bench")
        run(["verilator", *VERILATOR_OPTIONS, "-j", "2", "--Mdir", os.path.dirname(bench), "-o", "bench",
             *sources], os.path.join(folder, "build.log"))

        for workload in WORKLOADS:
            # Find the steady window of the workload
            text = run([bench, f"+test={workload}"], os.path.join(folder, f"{workload}_window.log"))
            if "BENCH PASS" not in text:
                fail(f"the bench did not pass {workload} on the netlists")
            window = dict(re.findall(r"^FIGURE steady_(from|to)_ns (\S+)", text, re.M))
            if set(window) != {"from", "to"}:
                fail(f"no steady window in the {workload} run")
            print(f"{workload}: steady from {window['from']} to {window['to']} ns", flush=True)

            # Dump the netlist's activity over that window
            dump = os.path.join(folder, f"{workload}.saif")
            if os.path.exists(dump):
                os.remove(dump)
            run([bench, f"+test={workload}", f"+dump_file={dump}", f"+dump_from_ns={window['from']}",
                 f"+dump_to_ns={window['to']}"], os.path.join(folder, f"{workload}_dump.log"))
            if not os.path.isfile(dump) or os.path.getsize(dump) == 0:
                fail(f"no activity written for {workload}")
            trim_saif(dump, window["from"])

    # Report power with the timer
    environment = dict(os.environ, CHECK_ACTIVITY=activity, CHECK_POWER_TABLES=folder,
                       CHECK_TOP_NETLIST=top_netlist, CHECK_BLOCK_NETLIST=block_netlist,
                       CHECK_TOP_PARASITICS=os.path.join(arguments.signoff, "udb_chip", "parasitics"),
                       CHECK_BLOCK_PARASITICS=os.path.join(arguments.signoff, "udb_block", "parasitics"))
    script = os.path.join(ROOT, "scripts", "power_workloads.tcl")
    result = subprocess.run(["sta", "-no_splash", "-exit", script], cwd=ROOT, env=environment)
    if not arguments.report:
        sys.exit(result.returncode)

    # Write the report from the timer's tables, whatever the check found
    command = [sys.executable, os.path.join(ROOT, "scripts", "power_report.py"), "--tables", folder,
               "--activity", activity, "--top-netlist", top_netlist, "--block-netlist", block_netlist,
               "--signoff", arguments.signoff,
               "--output", arguments.report]
    if arguments.run:
        command += ["--run", arguments.run]
    if arguments.commit:
        command += ["--commit", arguments.commit]
    report = subprocess.run(command, cwd=ROOT)
    sys.exit(result.returncode or report.returncode)


if __name__ == "__main__":
    main()
