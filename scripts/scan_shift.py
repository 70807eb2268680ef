#!/usr/bin/env python3
"""Scan shift test of a bchd gate netlist through every chain of the chain list, with every SRAM holding its
words while the chains shift."""

import argparse
import json
import random
import re
import sys
from pathlib import Path

from netlist_models import write_flavour_models

CLOCKS = ("clk", "s_axil_aclk")
WALK = 16
# Cycles with both clocks after each has run alone, when every chain shows its random bits
MARGIN = 160
TOP = "scan_shift_tb"
REPORT = re.compile(r"^scan: chain (\d+) length (\d+) shifts (\d+) compared (\d+) mismatches (\d+) early (\d+) "
                    r"first (-|\d+)$")
DONE = re.compile(r"^scan: done after (\d+) phases$")
KEPT = re.compile(r"^scan: memory (\S+) words (\d+) changed (\d+) first (-|\d+) enabled (\d+)$")
MEMORIES = tuple(f"u_slot_buffer.g_slot[{slot}].u_sram.u_macro" for slot in range(8)) + ("u_erasure_list.u_macro",)
# Verdict exit status: a check found a fault, or the checks could not run
FAULT = 1
UNUSABLE = 2


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            if len(words) != 7 or not words[1].isdigit() or not words[5].isdigit() or not words[6].isdigit():
                raise SystemExit(f"{path}:{number}: cannot read chain line: {line}")
            index = int(words[1])
            if words[2] not in CLOCKS or words[3] != f"scan_in[{index}]" or words[4] != f"scan_out[{index}]":
                raise SystemExit(f"{path}:{number}: unexpected clock or ports: {line}")
            chains.append({"index": index, "clock": words[2], "length": int(words[5]),
                           "inversions": int(words[6]), "flops": []})
        elif len(words) == 1 and chains:
            chains[-1]["flops"].append(words[0])
        else:
            raise SystemExit(f"{path}:{number}: cannot read: {line}")
    if [chain["index"] for chain in chains] != list(range(len(chains))) or not chains:
        raise SystemExit(f"{path}: chains are not numbered 0 upwards")
    for chain in chains:
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            raise SystemExit(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops, header says {chain['length']}")
    return chains


def scan_flop_count(netlist, chained_names=()):
    """Scan flops of the netlist, without the spare flops that stand outside the chains. A spare flop that an ECO
    spliced into a chain counts."""
    names = re.findall(r"^\s*SDFH\w+\s+\\?(\S+)", Path(netlist).read_text(), re.M)
    return sum(1 for name in names if not name.startswith("spare_") or name in chained_names)


def memory_models(paths):
    """Module name to its word array, width and depth, from the behavioural memory models."""
    models = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S):
            name, ports, body = match.groups()
            arrays = re.findall(r"^\s*(?:logic|reg)\s*\[(\d+):0\]\s*(\w+)\s*\[(\d+)\]\s*;", body, re.M)
            pins = set(re.findall(r"(\w+)\s*(?:,|$)", ports.strip()))
            if len(arrays) != 1 or not {"clk", "ce_in"} <= pins:
                raise SystemExit(f"{path}: model {name} needs one word array and the pins clk and ce_in")
            width, array, depth = arrays[0]
            models[name] = {"array": array, "width": int(width) + 1, "depth": int(depth)}
        names = re.findall(r"^\s*module\s+(\w+)", text, re.M)
        if not names or not set(names) <= set(models):
            raise SystemExit(f"{path}: cannot read the memory models")
    return models


def memory_instances(netlist_text, models):
    """Instance name to master of every memory macro in the netlist."""
    pattern = re.compile(rf"^\s*({'|'.join(map(re.escape, models))})\s+(\\\S+|\w+)\s*\(", re.M)
    found = {}
    for master, name in pattern.findall(netlist_text):
        found[name.removeprefix("\\")] = master
    return found


def read_damage(path):
    """Edits of the netlist, one a line: tie INSTANCE PIN 0|1, or join INSTANCE PIN OTHER_INSTANCE OTHER_PIN,
    which moves the pin onto the net of the other pin."""
    edits = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if not (words[0] == "tie" and len(words) == 4 and words[3] in ("0", "1")) and \
                not (words[0] == "join" and len(words) == 5):
            raise SystemExit(f"{path}:{number}: cannot read: {line}")
        edits.append((f"{path}:{number}", words[0], words[1:]))
    return edits


def pin_span(text, where, instance, pin):
    """Start and end of the net text on one pin of one instance."""
    reference = f"\\{instance} " if re.search(r"\W", instance) else instance
    headers = list(re.finditer(rf"^\s*\w+\s+{re.escape(reference)}\s*\(", text, re.M))
    if len(headers) != 1:
        raise SystemExit(f"{where}: {len(headers)} instances named {instance}")
    body_end = text.index(";", headers[0].end())
    pins = list(re.finditer(rf"\.{re.escape(pin)}\(([^()]*)\)", text[headers[0].end():body_end]))
    if len(pins) != 1:
        raise SystemExit(f"{where}: {instance} has {len(pins)} pins {pin}")
    return headers[0].end() + pins[0].start(1), headers[0].end() + pins[0].end(1)


def damage(text, edits):
    for where, verb, words in edits:
        start, end = pin_span(text, where, words[0], words[1])
        if verb == "tie":
            net = f"1'b{words[2]}"
        else:
            source = pin_span(text, where, words[2], words[3])
            net = text[source[0]:source[1]]
        text = text[:start] + net + text[end:]
    return text


def schedule(chains):
    """Clock phases as (clk runs, s_axil_aclk runs, cycles). Each clock runs alone for a while, for unequal
    times, so that a chain on the wrong clock ends up shifted by the wrong count."""
    longest = max(chain["length"] for chain in chains)
    return [(1, 1, longest + WALK), (1, 0, 8), (0, 1, 5), (1, 1, MARGIN)]


def expected_counts(chains, phases):
    """Shifts and compared cycles of each chain, as the bench counts them."""
    counts = []
    for chain in chains:
        clock = CLOCKS.index(chain["clock"])
        shifts = 0
        compared = 0
        for runs in phases:
            for _ in range(runs[2]):
                shifts += runs[clock]
                compared += shifts >= chain["length"]
        counts.append((shifts, compared))
    return counts


def stimulus(chains, length, seed):
    """Per chain: a walking one, a walking zero, then random bits, which differ from chain to chain."""
    patterns = []
    for chain in chains:
        generator = random.Random(seed * 1000 + chain["index"])
        bits = [1] + [0] * (WALK - 1) + [0] + [1] * (WALK - 1)
        bits += [generator.getrandbits(1) for _ in range(length - len(bits))]
        patterns.append(bits)
    return patterns


BENCH = r"""`timescale 1ns/1ps
module @TOP@;
  localparam int CHAINS = @CHAINS@;
  localparam int BITS = @BITS@;
  localparam int PHASES = @PHASES@;
  localparam int LENGTH [CHAINS] = '{@LENGTHS@};
  localparam bit INVERTS [CHAINS] = '{@INVERTS@};
  localparam bit ON_REGISTER_CLOCK [CHAINS] = '{@CLOCKS@};
  localparam bit CLK_RUNS [PHASES] = '{@CLK_RUNS@};
  localparam bit REGISTER_CLOCK_RUNS [PHASES] = '{@ACLK_RUNS@};
  localparam int PHASE_CYCLES [PHASES] = '{@PHASE_CYCLES@};

  logic [BITS-1:0] pattern [CHAINS];
  initial begin
@PATTERNS@
  end

  // Every word of every macro gets its own value
@IMAGES@

  // Both clocks at 100 MHz, each stopped low between edges when its phase says so
  logic tick = 1'b0;
  logic clk_run = 1'b1;
  logic register_clock_run = 1'b1;
  always #5 tick = ~tick;
  wire clk = tick & clk_run;
  wire s_axil_aclk = tick & register_clock_run;

  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire [31:0] m_axis_tdata;
  wire [15:0] m_axis_tuser;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_bresp;
  wire [1:0] s_axil_rresp;
  wire s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready;
  wire s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq;

  bchd dut (
    .clk(clk), .rst_n(1'b1), .s_axil_aclk(s_axil_aclk), .s_axil_aresetn(1'b1),
    .s_axis_tdata(32'd0), .s_axis_tuser(32'd0), .s_axis_tvalid(1'b0), .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata), .m_axis_tuser(m_axis_tuser), .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast), .m_axis_tready(1'b0),
    .s_axil_awaddr(8'd0), .s_axil_awvalid(1'b0), .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'd0), .s_axil_wstrb(4'd0), .s_axil_wvalid(1'b0), .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp), .s_axil_bvalid(s_axil_bvalid), .s_axil_bready(1'b0),
    .s_axil_araddr(8'd0), .s_axil_arvalid(1'b0), .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata), .s_axil_rresp(s_axil_rresp), .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b0), .irq(irq),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  int shifts [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int early [CHAINS];
  int first [CHAINS];

  // Test mode holds every ce_in low, so a macro clock edge with ce_in high or unknown is counted.
@MEMORY_CHECKS@

  // scan_out stays X until the first bit arrives, so a known value before that means a short chain.
  task automatic check();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shifts[chain] < LENGTH[chain]) begin
        if (!$isunknown(scan_out[chain])) early[chain]++;
      end else begin
        compared[chain]++;
        if (scan_out[chain] !== (pattern[chain][shifts[chain] - LENGTH[chain]] ^ INVERTS[chain])) begin
          if (mismatches[chain] == 0) first[chain] = shifts[chain];
          mismatches[chain]++;
        end
      end
    end
  endtask

  initial begin
    load();
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
      first[chain] = -1;
    end
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int cycle = 0; cycle < PHASE_CYCLES[phase]; cycle++) begin
        clk_run = CLK_RUNS[phase];
        register_clock_run = REGISTER_CLOCK_RUNS[phase];
        @(negedge tick);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (ON_REGISTER_CLOCK[chain] ? register_clock_run : clk_run) shifts[chain]++;
          if (shifts[chain] < BITS) scan_in[chain] = pattern[chain][shifts[chain]];
        end
        check();
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first[chain] < 0)
        $display("scan: chain %0d length %0d shifts %0d compared %0d mismatches %0d early %0d first -",
                 chain, LENGTH[chain], shifts[chain], compared[chain], mismatches[chain], early[chain]);
      else
        $display("scan: chain %0d length %0d shifts %0d compared %0d mismatches %0d early %0d first %0d",
                 chain, LENGTH[chain], shifts[chain], compared[chain], mismatches[chain], early[chain], first[chain]);
    end
    compare();
    $display("scan: done after %0d phases", PHASES);
    $finish;
  end
endmodule
"""


def images(memories, seed):
    """Distinct random words for every macro, none repeated anywhere, so that a word written to the wrong address
    or macro shows."""
    generator = random.Random(seed * 1000 + 500)
    seen = set()
    for memory in memories:
        words = []
        while len(words) < memory["depth"]:
            word = generator.getrandbits(memory["width"])
            if word not in seen:
                seen.add(word)
                words.append(word)
        memory["image"] = words


def memory_text(memories):
    """Image constants, and the load, compare and enable watch of every macro, by hierarchical reference."""
    constants = []
    checks = []
    load = []
    compare = []
    for index, memory in enumerate(memories):
        width, depth = memory["width"], memory["depth"]
        scope = f"dut.\\{memory['name']} "
        array = f"{scope}.{memory['array']}"
        words = [f"{width}'h{word:x}" for word in memory["image"]]
        rows = ",\n    ".join(", ".join(words[start:start + 8]) for start in range(0, depth, 8))
        constants.append(f"  localparam logic [{width - 1}:0] IMAGE_{index} [{depth}] = '{{\n    {rows}}};")
        checks.append(f"  int changed_{index};\n  int first_changed_{index} = -1;\n  int enabled_{index};")
        checks.append(f"  always @(posedge {scope}.clk) if ({scope}.ce_in !== 1'b0) enabled_{index}++;")
        load.append(f"    for (int address = 0; address < {depth}; address++)\n"
                    f"      {array}[address] = IMAGE_{index}[address];")
        compare.append(f"""    for (int address = 0; address < {depth}; address++) begin
      if ({array}[address] !== IMAGE_{index}[address]) begin
        if (changed_{index} == 0) first_changed_{index} = address;
        changed_{index}++;
      end
    end
    if (first_changed_{index} < 0)
      $display("scan: memory {memory['name']} words {depth} changed %0d first - enabled %0d", changed_{index},
               enabled_{index});
    else
      $display("scan: memory {memory['name']} words {depth} changed %0d first %0d enabled %0d", changed_{index},
               first_changed_{index}, enabled_{index});""")
    checks.append("  task automatic load();\n" + "\n".join(load) + "\n  endtask")
    checks.append("  task automatic compare();\n" + "\n".join(compare) + "\n  endtask")
    return "\n".join(constants), "\n\n".join(checks)


def bench(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("files.f", "expect.json", "sim.log", "sim.status", "damaged.v"):
        (out / stale).unlink(missing_ok=True)

    chains = read_chains(arguments.chains)
    netlist = Path(arguments.netlist).resolve()
    chained = sum(chain["length"] for chain in chains)
    flops = scan_flop_count(netlist, {flop for chain in chains for flop in chain["flops"]})
    if flops != chained:
        raise SystemExit(f"{netlist} has {flops} scan flops, the chain list {chained}")
    models = write_flavour_models(netlist, arguments.cell_models, arguments.memories, out)

    source = netlist.read_text()
    damaged = None
    if arguments.damage:
        damaged = (out / "damaged.v").resolve()
        damaged.write_text(damage(source, read_damage(arguments.damage)))
    shapes = memory_models(arguments.memories)
    found = memory_instances(source, shapes)
    order = [name for name in MEMORIES if name in found] + sorted(set(found) - set(MEMORIES))
    memories = [{"name": name, "master": found[name], **shapes[found[name]]} for name in order]
    images(memories, arguments.seed)

    phases = schedule(chains)
    counts = expected_counts(chains, phases)
    bits = max(shifts for shifts, _ in counts) + 1
    patterns = stimulus(chains, bits, arguments.seed)

    def listing(values):
        return ", ".join(str(value) for value in values)

    fields = {
        "TOP": TOP,
        "CHAINS": str(len(chains)),
        "BITS": str(bits),
        "PHASES": str(len(phases)),
        "LENGTHS": listing(chain["length"] for chain in chains),
        "INVERTS": listing(chain["inversions"] % 2 for chain in chains),
        "CLOCKS": listing(CLOCKS.index(chain["clock"]) for chain in chains),
        "CLK_RUNS": listing(runs[0] for runs in phases),
        "ACLK_RUNS": listing(runs[1] for runs in phases),
        "PHASE_CYCLES": listing(runs[2] for runs in phases),
        "PATTERNS": "\n".join(f"    pattern[{index}] = {bits}'h{int(''.join(map(str, reversed(pattern))), 2):x};"
                              for index, pattern in enumerate(patterns)),
    }
    fields["IMAGES"], fields["MEMORY_CHECKS"] = memory_text(memories)
    text = BENCH
    for key, value in fields.items():
        text = text.replace(f"@{key}@", value)
    (out / f"{TOP}.sv").write_text(text)
    simulated = damaged or netlist
    (out / "files.f").write_text("\n".join(models + [str(simulated), str((out / f"{TOP}.sv").resolve())]) + "\n")

    expect = {"netlist": str(netlist), "damage": arguments.damage, "seed": arguments.seed, "phases": phases,
              "memories": [{key: memory[key] for key in ("name", "master", "width", "depth")}
                           for memory in memories],
              "chains": []}
    for chain, (shifts, compared) in zip(chains, counts):
        entry = {key: chain[key] for key in ("index", "clock", "length", "inversions")}
        entry.update(shifts=shifts, compared=compared)
        expect["chains"].append(entry)
    (out / "expect.json").write_text(json.dumps(expect, indent=1))
    cycles = sum(runs[2] for runs in phases)
    words = sum(memory["depth"] for memory in memories)
    print(f"scan: bench for {len(chains)} chains, {chained} flops, {cycles} cycles, {len(memories)} memories "
          f"of {words:,} words, in {out}")


def verdict(arguments):
    out = Path(arguments.out)
    unusable = []
    faults = []
    expect = json.loads((out / "expect.json").read_text())
    status_file = out / "sim.status"
    status = status_file.read_text().strip() if status_file.exists() else "missing"
    if status != "0":
        unusable.append(f"the simulator ended with status {status}" + (" (time-out)" if status == "124" else ""))
    log_file = out / "sim.log"
    log = log_file.read_text(errors="replace").splitlines() if log_file.exists() else []

    results = {}
    kept = {}
    finished = False
    for line in log:
        if not line.startswith("scan:"):
            continue
        match = REPORT.match(line)
        memory = KEPT.match(line)
        if match:
            index = int(match.group(1))
            if index in results:
                unusable.append(f"chain {index} reported twice")
            results[index] = [int(value) if value != "-" else None for value in match.groups()[1:]]
        elif memory:
            if memory.group(1) in kept:
                unusable.append(f"memory {memory.group(1)} reported twice")
            kept[memory.group(1)] = [int(value) if value != "-" else None for value in memory.groups()[1:]]
        elif DONE.match(line) and int(DONE.match(line).group(1)) == len(expect["phases"]):
            finished = True
        else:
            unusable.append(f"cannot read log line: {line}")
    if not finished:
        unusable.append("the bench did not finish")

    print(f"{'chain':>5}  {'clock':<11}  {'length':>6}  {'shifts':>6}  {'compared':>8}  {'mismatches':>10}  result")
    for chain in expect["chains"]:
        index = chain["index"]
        if index not in results:
            unusable.append(f"chain {index} not reported")
            print(f"{index:>5}  {chain['clock']:<11}  {chain['length']:>6}  {'-':>6}  {'-':>8}  {'-':>10}  FAIL")
            continue
        length, shifts, compared, mismatches, early, first = results[index]
        problems = []
        if (length, shifts, compared) != (chain["length"], chain["shifts"], chain["compared"]):
            problems.append(f"length, shifts and comparisons {length}, {shifts}, {compared}, "
                            f"expected {chain['length']}, {chain['shifts']}, {chain['compared']}")
        if mismatches:
            problems.append(f"{mismatches} mismatches, the first after {first} shifts")
        if early:
            problems.append(f"scan_out known {early} times before {length} shifts")
        if problems:
            faults.append(f"chain {index}: " + "; ".join(problems))
        print(f"{index:>5}  {chain['clock']:<11}  {chain['length']:>6}  {shifts:>6}  {compared:>8}  {mismatches:>10}  "
              f"{'pass' if not problems else 'FAIL'}")

    # Every macro of the design must be in the netlist and come back whole
    print()
    print(f"{'memory':<40}  {'words':>5}  {'changed':>7}  {'enabled':>7}  result")
    loaded = {memory["name"]: memory for memory in expect["memories"]}
    names = list(MEMORIES) + sorted(set(loaded) - set(MEMORIES))
    whole = 0
    words = 0
    for name in names:
        if name not in loaded:
            unusable.append(f"memory {name} is not in the netlist")
            print(f"{name:<40}  {'-':>5}  {'-':>7}  {'-':>7}  FAIL")
            continue
        if name not in kept:
            unusable.append(f"memory {name} not reported")
            print(f"{name:<40}  {'-':>5}  {'-':>7}  {'-':>7}  FAIL")
            continue
        depth, changed, first, enabled = kept[name]
        problems = []
        if depth != loaded[name]["depth"]:
            unusable.append(f"memory {name}: {depth} words reported, {loaded[name]['depth']} loaded")
            problems.append("depth")
        if changed:
            faults.append(f"memory {name}: {changed} of {depth} words changed, the first at address {first}")
            problems.append("changed")
        if enabled:
            faults.append(f"memory {name}: ce_in not low at {enabled} clock edges")
            problems.append("enabled")
        whole += not problems
        words += depth
        print(f"{name:<40}  {depth:>5}  {changed:>7}  {enabled:>7}  {'pass' if not problems else 'FAIL'}")
    print(f"scan: memories {whole} of {len(names)} kept, {words:,} words")

    for failure in unusable + faults:
        print(f"FAIL  {failure}")
    netlist = expect["netlist"] + (f" with the damage of {expect['damage']}" if expect.get("damage") else "")
    if unusable or faults:
        print(f"scan shift: FAIL on {netlist}")
        sys.exit(UNUSABLE if unusable else FAULT)
    print(f"scan shift: pass, {len(expect['chains'])} chains and {len(names)} memories of {netlist}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("bench", help="write the testbench and its file list")
    make.add_argument("--netlist", required=True)
    make.add_argument("--chains", required=True)
    make.add_argument("--cell-models", nargs="+", required=True)
    make.add_argument("--memories", nargs="+", required=True)
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("--damage", help="edits to a copy of the netlist, to show the check failing")
    make.add_argument("--out", required=True)
    judge = commands.add_parser("verdict", help="read the simulation log")
    judge.add_argument("--out", required=True)
    arguments = parser.parse_args()
    bench(arguments) if arguments.command == "bench" else verdict(arguments)


if __name__ == "__main__":
    main()
