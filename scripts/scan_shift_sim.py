#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

PORT_PATTERN = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;\s*$")
CHAIN_PATTERN = re.compile(r"^scan: chain (\d+), (\d+) flops, clock (\S+)$")
PATH_PATTERN = re.compile(r"^scan path: chain (\d+), (.*)$")
CHAIN_COUNT = 8
RING_CHAIN = 7
PERIOD_NS = 40
SCAN_FLOP = "sg13g2_sdf"


def fail(message):
    print(f"SCAN FAIL: {message}", flush=True)
    sys.exit(1)


def run(command, log, env=None):
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env).returncode
    if status != 0:
        fail(f"{command[0]} stopped with status {status}, see {log}")


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing file {path}")
    return path


# CHAIN LENGTHS
# The stitching report of a level gives its own segment of each chain.
def read_segments(place_log):
    segments = {}
    for line in open(need(place_log)):
        if not line.startswith("scan:"):
            continue
        match = CHAIN_PATTERN.match(line.strip())
        if not match:
            fail(f"unparsed line in {place_log}: {line.strip()}")
        index, length, clock = int(match[1]), int(match[2]), match[3]
        if index in segments:
            fail(f"chain {index} reported twice in {place_log}")
        expected_clock = "ring_clk" if index == RING_CHAIN else "clk"
        if clock != expected_clock:
            fail(f"chain {index} is clocked by {clock} in {place_log}")
        segments[index] = length
    if sorted(segments) != list(range(CHAIN_COUNT)):
        fail(f"{place_log} reports chains {sorted(segments)}, not 0 to {CHAIN_COUNT - 1}")
    return segments


# CHAIN ORDER
# The partitions are linked in the RTL in the order that the level's setup lists them, and the level's own segment
# follows the last one.
def read_partition_order(level):
    setup = need(f"flow/{level}/setup.tcl")
    for line in open(setup):
        match = re.match(r"^set scan_partitions \{([^}]*)\}", line)
        if match:
            return match[1].split()
    fail(f"no scan_partitions in {setup}")


def check_paths(level, log, segments):
    expected = {index: [*read_partition_order(level), str(length)] for index, length in segments.items()}
    found = {}
    for line in open(need(log)):
        if not line.startswith("scan path:"):
            continue
        match = PATH_PATTERN.match(line.strip())
        if not match:
            fail(f"{level}: {line.strip()}")
        found[int(match[1])] = match[2].split()
    for index in sorted(expected):
        path = found.get(index)
        if path is None:
            fail(f"{level}: no path traced for chain {index} in {log}")
        if path != expected[index]:
            fail(f"{level}: chain {index} runs through {' '.join(path)}, not {' '.join(expected[index])}")
        print(f"{level}: SCAN PATH {index}: scan_in {' '.join(path)} scan_out", flush=True)


# NETLIST
def module_header(netlist, module):
    ports = []
    inside = False
    for line in open(netlist):
        if line.startswith(f"module {module} "):
            inside = True
        elif inside and PORT_PATTERN.match(line):
            direction, msb, lsb, name = PORT_PATTERN.match(line).groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
            ports.append((direction, name, width))
        elif inside and re.match(r"^\s*(wire|endmodule|sg13g2_|RM_|demod_part)", line):
            break
    if not ports:
        fail(f"no module {module} in {netlist}")
    return ports


def count_instances(netlist, module):
    counts = {}
    inside = False
    for line in open(netlist):
        if line.startswith("module "):
            inside = line.split()[1].rstrip("(") == module
        elif inside:
            match = re.match(r"^\s*(\S+)\s+\S+\s*\(", line)
            if match and not match[1].startswith("."):
                counts[match[1]] = counts.get(match[1], 0) + 1
    return counts


# TESTBENCH
def write_bench(path, module, ports):
    driven = {"clk": "clk", "ring_clk": "ring_clk", "rst_n": "1'b1", "ring_rst_n": "1'b1",
              "test_mode": "1'b1", "scan_en": "1'b1", "scan_in": "scan_in"}
    connections = []
    for direction, name, width in ports:
        if direction == "input":
            tied = f"{width}'b0"
            connections.append(f".{name}({driven.get(name, tied)})")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        else:
            connections.append(f".{name}()")
    missing = {"clk", "ring_clk", "rst_n", "ring_rst_n", "test_mode", "scan_en", "scan_in", "scan_out"} \
        - {name for _, name, _ in ports}
    if missing:
        fail(f"{module} has no port {' '.join(sorted(missing))}")
    instance = ",\n    ".join(connections)
    with open(path, "w") as stream:
        stream.write(BENCH.replace("MODULE", module).replace("CONNECTIONS", instance))


BENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = %d;
  localparam int RING_CHAIN = %d;
  localparam int MAX_CYCLES = 1 << 15;

  logic clk = 0;
  logic ring_clk = 0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  int length [CHAINS];
  int cycles;
  bit pattern [CHAINS][MAX_CYCLES];
  int edges [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  bit done [CHAINS];

  MODULE dut (
    CONNECTIONS
  );

  // SHIFT CLOCKS
  // The ring clock runs a quarter period behind clk, as the two are unrelated.
  always #%d clk = ~clk;
  initial begin
    #%d;
    forever #%d ring_clk = ~ring_clk;
  end

  // PATTERNS
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs({$sformatf("length%%0d=", chain), "%%d"}, length[chain])) begin
        $display("SCAN FAIL: no length for chain %%0d", chain);
        $fatal(1);
      end
    end
    if (!$value$plusargs("cycles=%%d", cycles) || cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: no usable cycle count");
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state = 32'h9E37_79B9 ^ (32'(chain) * 32'h0101_0101);
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][bit_index] = state[0];
      end
      scan_in[chain] = pattern[chain][0];
    end
  end

  // Each chain is compared after the falling edge of its clock: after n rising edges, scan_out shows the bit that
  // went in at edge n - length.
  task automatic step(int chain);
    int n;
    n = ++edges[chain];
    if (n >= length[chain] && n < cycles) begin
      checked[chain]++;
      if ($isunknown(scan_out[chain]) || scan_out[chain] !== pattern[chain][n - length[chain]]) begin
        if (errors[chain] < 5)
          $display("SCAN MISMATCH: chain %%0d after %%0d shifts: scan_out %%b, expected %%b", chain, n,
                   scan_out[chain], pattern[chain][n - length[chain]]);
        errors[chain]++;
      end
    end
    if (n < cycles) scan_in[chain] = pattern[chain][n];
    else done[chain] = 1;
  endtask

  always @(negedge clk)
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain != RING_CHAIN) step(chain);

  always @(negedge ring_clk) step(RING_CHAIN);

  // RESULT
  initial begin
    int failed;
    wait (done.and());
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN CHAIN %%0d: length %%0d, %%0d bits compared, %%0d mismatches", chain, length[chain], checked[chain],
               errors[chain]);
      if (errors[chain] != 0 || checked[chain] < length[chain]) failed = 1;
    end
    if (failed) begin
      $display("SCAN FAIL");
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

  initial begin
    #(64'(MAX_CYCLES + 10) * 2 * %d);
    $display("SCAN FAIL: watchdog");
    $fatal(1);
  end
endmodule
""" % (CHAIN_COUNT, RING_CHAIN, PERIOD_NS // 2, PERIOD_NS // 4, PERIOD_NS // 2, PERIOD_NS)


# CELL MODELS
# Logic cells come from Liberty. The SRAMs are empty shells because shift mode never reads them.
def write_cells(work):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib")
    cells = os.path.join(work, "cells.v")
    srams = os.path.join(work, "srams.v")
    if not os.path.isfile(cells):
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {need(platform + '/sg13g2_stdcell_typ_1p20V_25C.lib')};"
             f" write_verilog -noattr {cells}.new"], os.path.join(work, "cells.log"))
        os.rename(cells + ".new", cells)
    if not os.path.isfile(srams):
        sram_views = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
        libs = [f"read_liberty -lib {need(f'{sram_views}/{name}_typ_1p20V_25C.lib')};" for name in SRAMS]
        run(["yosys", "-q", "-p", " ".join(libs) + f" write_verilog -noattr -blackboxes {srams}.new"],
            os.path.join(work, "srams.log"))
        os.rename(srams + ".new", srams)
    return [cells, srams, need("scripts/scan_shift_sim.v")]


SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist",
         "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]


def write_netlist(level, root, env, segments):
    work = os.path.join(root, level)
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, f"{level}.v")
    need(f"{env['BUILD_DIR']}/{level}/{env['SCAN_STAGE']}.odb")
    if os.path.exists(netlist):
        os.remove(netlist)
    log = os.path.join(work, f"netlist_{level}.log")
    run(["openroad", "-exit", "-no_init", "-threads", "4", "scripts/scan_shift_sim.tcl"], log,
        dict(env, BLOCK=level, NETLIST=netlist))
    check_paths(level, log, segments)
    return need(netlist)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", choices=["demod_part", "neiva_demod"])
    parser.add_argument("--partition", default="demod_part")
    parser.add_argument("--skew-length", type=int, nargs=2, metavar=("CHAIN", "DELTA"),
                        help="expect a wrong length on one chain")
    arguments = parser.parse_args()

    env = dict(os.environ)
    env.setdefault("BUILD_DIR", "build")
    env.setdefault("SCAN_STAGE", "final")
    env.setdefault("PARTITION_VIEWS", f"{env['BUILD_DIR']}/{arguments.partition}/views")
    # An ECO adds flops to the chains after placement, so its layouts name a report of their own.
    env.setdefault("SCAN_SEGMENTS", "5_place.log")
    root = os.path.join(env["BUILD_DIR"], "scan_sim")
    os.makedirs(root, exist_ok=True)
    models = write_cells(root)
    netlists = {}
    failed = []

    for level in arguments.levels:
        start = time.time()
        work = os.path.join(root, level)
        os.makedirs(work, exist_ok=True)

        # Lengths: every partition instance's whole chain, then the level's own segment.
        segments = read_segments(f"{env['BUILD_DIR']}/{level}/{env['SCAN_SEGMENTS']}")
        if level not in netlists:
            netlists[level] = write_netlist(level, root, env, segments)
        counts = count_instances(netlists[level], level)
        flops = sum(number for cell, number in counts.items() if cell.startswith(SCAN_FLOP))
        if flops != sum(segments.values()):
            fail(f"{level} has {flops} scan flops, its chains {sum(segments.values())}")
        partitions = counts.get(arguments.partition, 0)
        designs = [netlists[level]]
        lengths = dict(segments)
        if partitions:
            partition_segments = read_segments(f"{env['BUILD_DIR']}/{arguments.partition}/{env['SCAN_SEGMENTS']}")
            if arguments.partition not in netlists:
                netlists[arguments.partition] = write_netlist(arguments.partition, root, env, partition_segments)
            designs.append(netlists[arguments.partition])
            for index in lengths:
                lengths[index] += partitions * partition_segments[index]
        if arguments.skew_length:
            lengths[arguments.skew_length[0]] += arguments.skew_length[1]

        # Build
        bench = os.path.join(work, "scan_shift_tb.sv")
        write_bench(bench, level, module_header(netlists[level], level))
        # The model is rebuilt only when a source changes, so runs with other lengths reuse it.
        binary = os.path.join(work, "obj", "Vscan_shift_tb")
        sources = [bench, *models, *designs]
        digest = subprocess.run(["md5sum", *sources], capture_output=True, text=True, check=True).stdout
        digest_file = os.path.join(work, "obj", "sources.md5")
        if not (os.path.isfile(binary) and os.path.isfile(digest_file) and open(digest_file).read() == digest):
            # From an empty folder: objects left by an earlier netlist, split into other files, were linked
            # beside the new ones once (undefined Vdemod_part___024root___ctor_var_reset_3 after the grade
            # partition was built again).
            shutil.rmtree(os.path.join(work, "obj"), ignore_errors=True)
            # A level with partitions builds the partition once, as a hierarchical block.
            options = []
            if partitions:
                config = os.path.join(work, "hierarchy.vlt")
                with open(config, "w") as stream:
                    stream.write(f'`verilator_config\nhier_block -module "{arguments.partition}"\n')
                options = ["--hierarchical", config]
            # Verilator's makefile for a hierarchical build gives one rule both the block's wrapper and its
            # makefile as targets, so a parallel make can run that Verilation twice at once, and the link then
            # misses the block's symbols. Its make runs one job, outside the caller's make and its job slots;
            # the Verilation itself keeps four threads.
            environment = {key: value for key, value in os.environ.items()
                           if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
            run(["verilator", "--binary", "--timing", "--verilate-jobs", "4",
                 "--build-jobs", "1" if partitions else "4", "--output-split", "5000", "-MAKEFLAGS",
                 "OPT_FAST=-O1 OPT_SLOW=-O0", "--top-module", "scan_shift_tb", "-Mdir", os.path.join(work, "obj"),
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique", "-O1",
                 *options, *sources], os.path.join(work, "build.log"), environment)
            with open(digest_file, "w") as stream:
                stream.write(digest)

        # Two drivers on one net would be an X in silicon, though Verilator lets one of them win.
        conflicts = []
        for file, bit, name in re.findall(r"%Warning-MULTIDRIVEN: ([^:]+):\d+:\d+: (?:Bit \[(\d+)\] of )?[Ss]ignal '?([^' ]+)'?",
                                          open(os.path.join(work, "build.log")).read()):
            if file in designs:
                conflicts.append(f"{os.path.basename(file)}:{name}" + (f"[{bit}]" if bit else ""))

        # Shift
        cycles = 2 * max(lengths.values()) + 16
        plusargs = [f"+length{index}={length}" for index, length in sorted(lengths.items())]
        log = os.path.join(work, "sim.log")
        with open(log, "w") as stream:
            status = subprocess.run([binary, *plusargs, f"+cycles={cycles}", "+verilator+rand+reset+2",
                                     "+verilator+seed+7"], stdout=stream, stderr=subprocess.STDOUT).returncode
        lines = open(log).read().splitlines()
        for line in lines:
            if line.startswith("SCAN"):
                print(f"{level}: {line}")
        if status != 0 or "SCAN PASS" not in lines:
            fail(f"{level}: shift simulation failed (status {status}), see {log}")
        if conflicts:
            print(f"SCAN FAIL: {level}: more than one driver on {' '.join(sorted(set(conflicts)))},"
                  f" see {work}/build.log", flush=True)
            failed.append(level)
            continue
        print(f"{level}: PASS, {len(designs)} netlists, {cycles} shift cycles, {time.time() - start:.0f} s", flush=True)

    if failed:
        fail(f"{' '.join(failed)}")


if __name__ == "__main__":
    main()
