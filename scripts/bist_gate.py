import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402
from gate_sim import Failure  # noqa: E402

MACROS = 12                 # frame buffers 0 to 7, history banks 8 to 11
BIST_LIMIT = 12000
MARCH_OPERATIONS = 4 * 2560
ACCESS_BUFFER = 0           # frame buffer that takes the first access after BIST
IRQ_DELAY_MAX = 3           # clk cycles from bist_done to irq

# Stuck cells planted by the fault cases: macro, word, bit, stuck value
FAULTS = {
    "clean": None,
    "frame3": (3, 0x93, 37, 1),
    "history1": (9, 17, 50, 0),
}

parser = argparse.ArgumentParser()
parser.add_argument("--chip", default="build/rangiroa", help="folder with the chip's final.v")
parser.add_argument("--corr", default="build/corr", help="folder with the partition's final.v")
parser.add_argument("--cases", nargs="+", default=list(FAULTS), choices=list(FAULTS))
parser.add_argument("--rtl-cycles", type=int, default=10267, help="BIST length of the RTL bench")
parser.add_argument("--no-interrupt", action="store_true", help="leave out the reset in mid-BIST")
parser.add_argument("--plant", choices=["uncaught"],
                    help="uncaught: the fault cases expect their fault, but the model gets none")
parser.add_argument("--work", default="build/dft/bist_gate")
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()


def escaped(name):
    return f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name) else name


def instances(netlist, cell):
    return re.findall(rf"^\s*{cell}\s+\\?(\S+)\s*\(", open(netlist).read(), re.M)


# GENERATED BENCH PART
# Paths of the twelve macro models and of the macro input and read registers
# of one frame buffer, as this netlist names them.
def bench_include(chip_netlist, corr_netlist, work):
    paths = {}
    for netlist, prefix in [(chip_netlist, "dut."), (corr_netlist, "dut.u_corr.")]:
        for name in instances(netlist, gate_sim.SRAM):
            found = re.search(r"gen_frame\[(\d)\]|g_bank\[(\d)\]", name)
            if not found:
                raise Failure(f"macro {name} in {netlist} is neither a frame buffer nor a history bank")
            index = int(found.group(1)) if found.group(1) else 8 + int(found.group(2))
            paths[index] = prefix + escaped(name)
    if sorted(paths) != list(range(MACROS)):
        raise Failure(f"the netlists hold macros {sorted(paths)}, not 0 to {MACROS - 1}")
    if "u_corr" not in instances(chip_netlist, "corr"):
        raise Failure(f"{chip_netlist} has no instance u_corr of corr")

    flops = set(instances(chip_netlist, r"sg13g2_s?dfrbpq?_\d"))
    buffer = f"gen_frame[{ACCESS_BUFFER}].u_frame_buffer/"

    def flop(name):
        if buffer + name not in flops:
            raise Failure(f"{chip_netlist} has no flop {buffer}{name}")
        return "dut." + escaped(buffer + name)

    lines = [f"localparam int ACCESS_BUFFER = {ACCESS_BUFFER};", "",
             "task automatic quiet_check(input bit on);"]
    lines += [f"  {paths[index]}.checking = on;" for index in range(MACROS)]
    lines += ["endtask", "",
              "task automatic deposit_access(input bit write, input logic [7:0] addr, input logic [15:0] data);",
              f"  {flop('men_q_reg')}.IQ = 1'b1;",
              f"  {flop('wen_q_reg')}.IQ = write;",
              f"  {flop('ren_q_reg')}.IQ = !write;"]
    lines += [f"  {flop(f'addr_q[{bit}]_reg')}.IQ = addr[{bit}];" for bit in range(8)]
    lines += [f"  {flop(f'din_q[{bit}]_reg')}.IQ = data[{bit}];" for bit in range(16)]
    lines += [f"  {flop(f'lane_mask_q[{bit}]_reg')}.IQ = 1'b1;" for bit in range(4)]
    lines += ["endtask", "", "function automatic logic [63:0] read_register();", "  logic [63:0] value;"]
    lines += [f"  value[{bit}] = {flop(f'read_data_q[{bit}]_reg')}.Q;" for bit in range(64)]
    lines += ["  return value;", "endfunction"]
    with open(f"{work}/macros.svh", "w") as handle:
        handle.write("\n".join(lines) + "\n")


# CASES
def run_cases(binary, work):
    running = {}
    logs = {}
    pending = list(args.cases)
    start = time.time()
    while pending or running:
        while pending and len(running) < args.jobs:
            case = pending.pop(0)
            fault = FAULTS[case]
            plusargs = [f"+interrupt={0 if args.no_interrupt else 1}"]
            if fault:
                macro, address, bit, value = fault
                plusargs.append(f"+expect_macro={macro}")
                if args.plant != "uncaught":
                    plusargs += [f"+fault_macro={macro}", f"+fault_address={address}",
                                 f"+fault_bit={bit}", f"+fault_value={value}"]
            logs[case] = f"{work}/{case}.log"
            handle = open(logs[case], "w")
            running[case] = (subprocess.Popen([gate_sim.need_tool("vvp"), "-n", binary] + plusargs,
                                              stdout=handle, stderr=subprocess.STDOUT), handle)
        for case, (process, handle) in list(running.items()):
            if process.poll() is not None:
                handle.close()
                del running[case]
                if process.returncode != 0:
                    raise Failure(f"vvp exited with {process.returncode} in case {case}, see {logs[case]}")
        if time.time() - start > args.timeout:
            for process, handle in running.values():
                process.kill()
                handle.close()
            raise Failure(f"the cases ran over {args.timeout} s")
        time.sleep(2)
    print(f"icarus: {len(args.cases)} cases in {time.time() - start:.0f} s")
    return logs


def judge(case, log):
    lines = open(log, errors="replace").read().splitlines()
    problems = [line for line in lines if line.startswith("ERROR") or "SRAM MODEL ERROR" in line]
    fault = FAULTS[case]

    verdict = [line for line in lines if line.startswith("BIST GATE BENCH")]
    if not verdict:
        return {"problems": [f"no verdict from the bench, see {log}"]}
    if not verdict[-1].startswith("BIST GATE BENCH PASS"):
        problems.append(verdict[-1])

    found = re.search(r"bist_done rose (\d+) clk cycles", "\n".join(lines))
    cycles = int(found.group(1)) if found else None
    if cycles is None:
        problems.append("no BIST length")
    elif cycles > BIST_LIMIT or cycles != args.rtl_cycles:
        problems.append(f"BIST took {cycles} cycles, the RTL {args.rtl_cycles}, the limit {BIST_LIMIT}")

    found = re.search(r"BIST_MAP after BIST reads 0x([0-9a-fxz]+)", "\n".join(lines))
    bist_map = found.group(1) if found else "none"
    found = re.search(r"irq rose (-?\d+) clk cycles after bist_done", "\n".join(lines))
    irq_delay = int(found.group(1)) if found else None
    if fault and irq_delay is not None and not 0 < irq_delay <= IRQ_DELAY_MAX:
        problems.append(f"irq rose {irq_delay} cycles after bist_done")

    # Macro models
    summaries = {}
    for line in lines:
        found = re.match(r"SRAM MODEL SUMMARY macro (-?\d+) functional (\d+) bist (\d+) changes (\d+) "
                         r"quiet_errors (\d+) first_functional (\S+)", line)
        if found:
            summaries[int(found.group(1))] = [float(value) for value in found.groups()[1:]]
    if sorted(summaries) != list(range(MACROS)):
        problems.append(f"summaries of macros {sorted(summaries)} only")
    for macro, (functional, bist, changes, quiet, first) in sorted(summaries.items()):
        if bist < MARCH_OPERATIONS or changes < 2:
            problems.append(f"macro {macro}: {bist:.0f} BIST accesses and {changes:.0f} A_BIST_EN changes")
        if functional == 0:
            problems.append(f"macro {macro}: no functional access after BIST")
    planted = [line for line in lines if line.startswith("SRAM MODEL: macro")]
    if fault and args.plant != "uncaught" and len(planted) != 1:
        problems.append(f"{len(planted)} macros carry the planted fault, not one")
    first = {macro: values[4] for macro, values in summaries.items()}
    return {"cycles": cycles, "map": bist_map, "irq": irq_delay, "problems": problems,
            "quiet": sum(values[3] for values in summaries.values()), "first": first}


failures = []
results = {}
try:
    work = args.work
    os.makedirs(work, exist_ok=True)
    chip_netlist = gate_sim.need_file(f"{args.chip}/final.v", "chip netlist")
    corr_netlist = gate_sim.need_file(f"{args.corr}/final.v", "partition netlist")
    print(f"netlists: {chip_netlist} {corr_netlist}")
    if args.plant:
        print(f"planted: {args.plant}")

    # MODELS
    # The kit's macro model is replaced by the fault model around its core.
    sram_core = f"{gate_sim.KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    models = [path for path in gate_sim.cell_models(work) if not path.endswith(f"{gate_sim.SRAM}.v")]
    models = [path for path in models if path != sram_core]
    models += ["tb/bist/sram_fault_model.sv", gate_sim.need_file(sram_core, "SRAM model")]
    bench_include(chip_netlist, corr_netlist, work)

    binary = f"{work}/bist_gate_tb.vvp"
    command = [gate_sim.need_tool("iverilog"), "-g2012", "-DFUNCTIONAL", "-o", binary, "-s", "bist_gate_tb",
               f"-I{work}", "tb/bist/bist_gate_tb.sv", "tb/spi_host.sv"] + models + [chip_netlist, corr_netlist]
    seconds = gate_sim.run(command, f"{work}/compile.log", args.timeout)
    print(f"icarus: compiled in {seconds:.0f} s")
    logs = run_cases(binary, work)

    # CHECK
    print(f"{'case':<9} {'macro':>5} {'cycles':>6} {'BIST_MAP':>8} {'irq':>3} {'quiet':>5}  result")
    for case in args.cases:
        result = judge(case, logs[case])
        results[case] = result
        fault = FAULTS[case]
        macro = fault[0] if fault else "-"
        irq = "-" if result.get("irq") is None else result["irq"]
        quiet = result.get("quiet")
        quiet = "-" if quiet is None else f"{quiet:.0f}"
        state = "ok" if not result["problems"] else "; ".join(result["problems"][:3])
        print(f"{case:<9} {macro:>5} {str(result.get('cycles')):>6} {result.get('map', '-'):>8} {irq:>3} "
              f"{quiet:>5}  {state}")
        if result["problems"]:
            failures.append(f"{case}: " + "; ".join(result["problems"][:5]))
    if "clean" in results and results["clean"].get("first"):
        first = results["clean"]["first"].get(ACCESS_BUFFER)
        print(f"first functional access at frame buffer {ACCESS_BUFFER}: {first:.1f} ns after A_BIST_EN fell")
except Failure as error:
    failures.append(str(error))

summary = ""
if not failures:
    cycles = sorted({result["cycles"] for result in results.values()})
    summary = f"BIST {', '.join(map(str, cycles))} cycles on the netlists of {args.chip} and {args.corr}; "
    summary += ", ".join(f"{case} map 0x{results[case]['map']}" for case in args.cases)
gate_sim.finish("BIST GATE", failures, summary)
