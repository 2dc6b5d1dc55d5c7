#!/usr/bin/env python3
# Scan shift simulation of a final netlist

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_chains  # noqa: E402

TESTS = Path(__file__).resolve().parent
SHIFT_PERIOD_PS = 40000
PACKAGE = TESTS.parent.parent / "rtl" / "iona_pkg.sv"


def package_value(name):
    """Read an integer parameter of the RTL package."""
    found = re.search(rf"localparam int {name}\s*=\s*(\d+);", PACKAGE.read_text())
    if not found:
        raise SystemExit(f"scan-sim: ERROR {PACKAGE} has no integer {name}")
    return int(found.group(1))


# Chains at each level's ports, from the RTL package
CHAINS = {"iona_lane": package_value("LANE_CHAINS"),
          "iona_spmv": package_value("TOP_CHAINS") + package_value("LANES") * package_value("LANE_CHAINS")}
LANE_MACROS = ["RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
OWN_MACROS = {"iona_lane": LANE_MACROS, "iona_spmv": ["RM_IHPSG13_2P_256x32_c2_bm_bist"]}


def say(message):
    print(f"scan-sim: {message}", flush=True)


def fail(message):
    say(f"ERROR {message}")
    sys.exit(1)


def kit_file(*parts):
    path = Path(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref", *parts)
    if not path.is_file():
        fail(f"missing kit file {path}")
    return path


def write_models(models):
    """Write run-time copies of the kit's simulation models with the two changes the run needs."""
    models.mkdir(parents=True, exist_ok=True)

    # Delay each flop's and latch's output by 0.1 ns. The kit's models update Q at the clock edge itself,
    # so a flop whose clock passes fewer tree buffers changes its Q before the next flop in the chain has
    # sampled it, and a zero-delay run loses bits.
    cells = kit_file("sg13g2_stdcell", "verilog", "sg13g2_stdcell.v").read_text()
    cells, delayed = re.subn(r"^(\s*)(buf|not) \((Q|Q_N), (int_fwire_\w+)\);", r"\1\2 #(0.1) (\3, \4);",
                             cells, flags=re.M)
    if delayed == 0:
        fail("found no flop output in the kit's cell models")
    (models / "sg13g2_stdcell_delayed.v").write_text(cells)

    # Start the SRAM arrays and output registers at zero. The models start them unknown, and the data
    # registers beside the macros would capture that in every capture cycle.
    cores = {
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v": ("assign A_DOUT=  dr_r;", ["memory"], ["dr_r"], ["A"]),
        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v": ("assign B_DOUT=  dr_b_r;", ["mem_arr"],
                                                          ["dr_a_r", "dr_b_r"], ["A", "B"]),
    }
    for name, (anchor, arrays, registers, ports) in cores.items():
        text = kit_file("sg13g2_sram", "verilog", name).read_text()
        if anchor not in text:
            fail(f"the SRAM model {name} has changed, {anchor} is missing")
        lines = ["", "integer start_index;", "initial begin"]
        for array in arrays:
            lines.append(f"  for (start_index = 0; start_index < 2**P_ADDR_WIDTH; start_index = start_index + 1)")
            lines.append(f"    {array}[start_index] = {{P_DATA_WIDTH{{1'b0}}}};")
        for register in registers:
            lines.append(f"  {register} = {{P_DATA_WIDTH{{1'b0}}}};")
        lines.append("end")

        # Flag a memory port enabled on a clock edge while scan_en is high, which the memories must never see
        for port in ports:
            lines.append(f"always @(posedge {port}_CLK)")
            lines.append(f"  if (`SCAN_TB.scan_mode === 1'b1 && `SCAN_TB.scan_en === 1'b1 && {port}_MEN !== 1'b0)")
            lines.append(f'    $display("scan-sim: ERROR memory %m port {port} enabled with scan_en high at %0t ps", $time);')
        (models / name.replace(".v", "_zero.v")).write_text(text.replace(anchor, anchor + "\n".join(lines)))

    files = [models / "sg13g2_stdcell_delayed.v", kit_file("sg13g2_stdcell", "verilog", "sg13g2_udp.v")]
    files += [models / name.replace(".v", "_zero.v") for name in cores]
    return files


def trace(level, netlists, run_dir):
    """Trace the chains of the netlists and write their lengths and flop order."""
    modules = {}
    try:
        for path in netlists:
            scan_chains.parse_netlist(path, modules)
        for module in modules.values():
            scan_chains.index_module(module, modules)
        traced = {}
        for name, module in modules.items():
            if name != level:
                traced[name] = scan_chains.trace_module(module, modules, traced)
        traced[level] = scan_chains.trace_module(modules[level], modules, traced)
    except (scan_chains.TraceError, KeyError) as error:
        fail(f"cannot trace the chains: {error}")
    chains = traced[level]

    # Every scan flop of every module must lie on one of its chains
    for name, module_chains in traced.items():
        flops = sum(1 for cell, pins in modules[name].instances.values() if scan_chains.FLOP_CELLS.match(cell))
        on_chains = sum(chain["own_flops"] for chain in module_chains)
        say(f"{name}: {on_chains} of {flops} scan flops lie on its {len(module_chains)} chains")
        if on_chains != flops:
            fail(f"{flops - on_chains} scan flops of {name} lie on no chain")

    lengths = run_dir / "chain_lengths.txt"
    with open(lengths, "w") as handle:
        handle.write(f"{len(chains)}\n")
        for chain in chains:
            handle.write(f"{chain['length']} {chain['inversions']}\n")
    with open(run_dir / "chain_order.txt", "w") as handle:
        for index, chain in enumerate(chains):
            for position, flop in enumerate(chain["flops"]):
                handle.write(f"{index} {position} {flop}\n")
    for index, chain in enumerate(chains):
        through = f", through {' '.join(chain['segments'])}" if chain["segments"] else ""
        say(f"{level} chain {index}: {chain['length']} flops in the netlist, {chain['inversions']} inversions, "
            f"first {chain['first']}, last {chain['last']}{through}")
    return lengths, chains, modules[level]


def ungated(module, flop):
    """Tell whether a flop's clock comes from a phase combiner through buffers alone."""
    net = module.instances[flop][1]["CLK"][0]
    while net in module.drivers:
        cell, pins = module.instances[module.drivers[net][0]]
        if scan_chains.PASS_CELLS.match(cell):
            net = pins["A"][0]
        else:
            return cell.startswith("sg13g2_a21o")
    return False


def spoil(netlist, chains, module, target):
    """Write a copy of a netlist with a bypassed flop, a broken chain and a floating data input."""
    text = netlist.read_text()

    def statement(instance):
        match = re.search(r"\n\s*\S+\s+" + re.escape(instance) + r"\s+\(.*?\);", text, flags=re.S)
        if not match:
            fail(f"cannot find instance {instance} to spoil")
        return match

    def pin_expression(instance, pin):
        found = re.search(r"\." + pin + r"\(((?:\\\S+\s|[^()])*)\)", statement(instance).group(0))
        return found.group(1)

    def set_pin(instance, pin, expression):
        nonlocal text
        match = statement(instance)
        edited = re.sub(r"\." + pin + r"\(((?:\\\S+\s|[^()])*)\)", lambda _: f".{pin}({expression})",
                        match.group(0), count=1)
        text = text[:match.start()] + edited + text[match.end():]

    # Bypass one flop of chain 1
    bypassed = chains[1]["flops"][100]
    set_pin(chains[1]["flops"][101], "SCD", pin_expression(bypassed, "SCD"))
    say(f"spoil: chain 1 bypasses {bypassed}, one flop short")

    # Break chain 4
    broken = chains[4]["flops"][200]
    set_pin(broken, "SCD", "1'b0")
    say(f"spoil: chain 4 broken at the scan input of {broken}")

    # Leave a data input floating on another chain, at a flop without a clock gate so that capture reaches it
    candidates = [(index, flop) for index in (0, 2, 3, 5) for flop in chains[index]["flops"] if ungated(module, flop)]
    if not candidates:
        fail("found no flop without a clock gate to spoil")
    index, floating = candidates[0]
    set_pin(floating, "D", "")
    say(f"spoil: {floating} on chain {index} has a floating data input")

    # Hold one memory enabled
    memory = re.search(r"\n\s*RM_IHPSG13_\w+\s+(\\\S+ |\w+)\s*\(", text)
    if not memory:
        fail("found no memory to spoil")
    set_pin(memory.group(1), "A_MEN", "1'b1")
    say(f"spoil: {memory.group(1).strip()} has its port A enabled at all times")

    target.write_text(text)


def activity_span(path):
    """Return the first and last time stamps of a VCD file, in picoseconds."""
    scale = {"ps": 1, "ns": 1000, "us": 1000000}
    unit = None
    first = None
    timescale = None
    with open(path, "rb") as handle:
        for line in handle:
            if timescale is not None and unit is None:
                timescale += line
            elif line.startswith(b"$timescale"):
                timescale = line
            if unit is None and timescale is not None and b"$end" in timescale:
                found = re.search(rb"\$timescale\s+(\d+)\s*(\w+)\s+\$end", timescale)
                if not found or found.group(2).decode() not in scale:
                    fail(f"cannot read the time scale of {path}")
                unit = int(found.group(1)) * scale[found.group(2).decode()]
            if line.startswith(b"#"):
                first = int(line[1:])
                break
        handle.seek(max(0, os.path.getsize(path) - (1 << 20)))
        tail = handle.read().decode(errors="replace")
    stamps = re.findall(r"^#(\d+)", tail, flags=re.M)
    if unit is None or first is None or not stamps:
        fail(f"cannot read the time stamps of {path}")
    return first * unit, int(stamps[-1]) * unit


def read_back(level, odb, activity, chains, run_dir):
    """Read the recording into OpenROAD on the final database, as the IR analysis will."""
    libraries = [Path(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms", "ihp-sg13g2", "lib",
                      "sg13g2_stdcell_typ_1p20V_25C.lib")]
    libraries += [kit_file("sg13g2_sram", "lib", f"{macro}_typ_1p20V_25C.lib") for macro in OWN_MACROS[level]]
    for path in libraries + [odb]:
        if not path.is_file():
            fail(f"missing {path}")
    environment = dict(os.environ)
    environment.update({
        "ACTIVITY_LIBS": " ".join(str(path) for path in libraries),
        "ACTIVITY_ODB": str(odb),
        "ACTIVITY_VCD": str(activity),
        "ACTIVITY_SCOPE": f"{level}_scan_tb/dut",
        "ACTIVITY_CLOCK_PIN": chains[0]["flops"][0].lstrip("\\") + "/CLK",
    })
    say(f"reading {activity.name} back into OpenROAD on {odb}")
    result = subprocess.run(["openroad", "-no_splash", "-exit", str(TESTS / "read_activity.tcl")],
                            capture_output=True, text=True, env=environment, cwd=run_dir)
    (run_dir / "read_activity.log").write_text(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith(("read_vcd", "Annotated", "activity:")):
            say(line)
    if "activity: PASS" not in result.stdout:
        fail(f"the recording did not read back, see {run_dir / 'read_activity.log'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(CHAINS), required=True)
    parser.add_argument("--lane-netlist", type=Path, required=True)
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--out", type=Path, required=True, help="run folder")
    parser.add_argument("--activity", type=Path, help="VCD of the random-fill shift")
    parser.add_argument("--odb", type=Path, help="final database to read the recording back into")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--spoil", action="store_true", help="simulate a spoiled copy of the netlist")
    parser.add_argument("--bad-scan-en", action="store_true", help="drop scan_en one core cycle before capture")
    arguments = parser.parse_args()
    started = time.time()

    level = arguments.level
    netlists = [arguments.lane_netlist]
    if level == "iona_spmv":
        if arguments.top_netlist is None:
            fail("the top level needs --top-netlist")
        netlists = [arguments.top_netlist, arguments.lane_netlist]
    for path in netlists:
        if not path.is_file():
            fail(f"missing netlist {path}")
    run_dir = arguments.out.resolve()
    run_dir.mkdir(parents=True, exist_ok=True)
    say(f"{level}: netlists {' '.join(str(path) for path in netlists)}")

    # Trace the chains in the netlists as built
    lengths, chains, module = trace(level, netlists, run_dir)

    # Spoil a copy when asked
    simulated = list(netlists)
    if arguments.spoil:
        spoiled = run_dir / f"{level}_spoiled.v"
        spoil(netlists[0], chains, module, spoiled)
        simulated[0] = spoiled

    # Compile
    models = write_models(run_dir / "models")
    for macro in sorted(set(LANE_MACROS + OWN_MACROS[level])):
        models.append(kit_file("sg13g2_sram", "verilog", f"{macro}.v"))
    sources = [TESTS / f"{level}_scan_tb.sv", TESTS / "iona_scan_sequence.sv", TESTS / "iona_scan_rule.sv"]
    binary = run_dir / "scan.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", f"-DSCAN_TB={level}_scan_tb", "-o", str(binary),
               "-s", f"{level}_scan_tb", f"-P{level}_scan_tb.CHAINS={CHAINS[level]}"]
    command += [str(path) for path in sources + models + simulated]
    say(f"compiling {len(simulated)} netlists with Icarus")
    compiled = subprocess.run(command, capture_output=True, text=True)
    (run_dir / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stderr[-4000:])
        fail(f"Icarus failed, see {run_dir / 'compile.log'}")

    # Simulate
    plusargs = [f"+lengths={lengths}", f"+seed={arguments.seed}"]
    if arguments.activity:
        arguments.activity.parent.mkdir(parents=True, exist_ok=True)
        if arguments.activity.exists():
            arguments.activity.unlink()
        plusargs.append(f"+activity={arguments.activity.resolve()}")
    if arguments.bad_scan_en:
        plusargs.append("+bad_scan_en")
    say(f"simulating, time limit {arguments.timeout} s")
    log_path = run_dir / "scan.log"
    lines = []
    remaining = max(1, int(started + arguments.timeout - time.time()))
    with open(log_path, "w") as log:
        process = subprocess.Popen(["timeout", str(remaining), "vvp", "-n", str(binary)] + plusargs,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=run_dir)
        for line in process.stdout:
            print(line, end="", flush=True)
            log.write(line)
            lines.append(line)
        process.wait()
    if process.returncode == 124:
        fail(f"simulation passed its time limit of {arguments.timeout} s")

    # Judge the run on its own lines
    chain_count = CHAINS[level]
    passed = any(line.startswith(f"scan-sim {level}: {chain_count} chains, PASS") for line in lines)
    errors = [line for line in lines if " ERROR " in line]
    if process.returncode != 0 or not passed or errors:
        # Remove the recording of a failing run, so that no power analysis takes it
        if arguments.activity and arguments.activity.exists():
            arguments.activity.unlink()
        fail(f"{level}: vvp exit code {process.returncode}, {len(errors)} error lines, see {log_path}")

    # Check the recorded window
    if arguments.activity:
        if not arguments.activity.is_file():
            fail(f"no activity file {arguments.activity}")
        first, last = activity_span(arguments.activity)
        periods = (last - first) / SHIFT_PERIOD_PS
        if first == last or (last - first) % SHIFT_PERIOD_PS != 0:
            fail(f"activity window {first} to {last} ps is not a whole number of shift periods")
        size = arguments.activity.stat().st_size / 1e6
        say(f"activity {arguments.activity}: {periods:.0f} shift periods from {first / 1000:.3f} to {last / 1000:.3f} ns, "
            f"{size:.0f} MB, scope {level}_scan_tb/dut")
        if arguments.odb:
            read_back(level, arguments.odb.resolve(), arguments.activity.resolve(), chains, run_dir)
    say(f"{level}: PASS in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
