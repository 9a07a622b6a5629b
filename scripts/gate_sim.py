import os
import shutil
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
STDCELL_LIB = f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
IO_LIB = f"{KIT}/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SRAM_LIB = f"{KIT}/sg13g2_sram/lib/{SRAM}_slow_1p08V_125C.lib"
KIT_MODELS = [
    f"{KIT}/sg13g2_io/verilog/sg13g2_io.v",
    f"{KIT}/sg13g2_sram/verilog/{SRAM}.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
# Liberty gives no function for the clock gate, and the bond pad is the flow
# platform's layout-only cell.
OWN_MODELS = ["tb/scan/sg13g2_slgcp_1.v", "tb/scan/bondpad_70x70.v"]
LEVELS = ["rangiroa", "corr"]


class Failure(Exception):
    pass


def need_file(path, what):
    if not os.path.isfile(path):
        raise Failure(f"{what} {path} is missing")
    return path


def need_tool(name):
    path = shutil.which(os.environ.get(name.upper(), name))
    if path is None:
        raise Failure(f"{name} is not on the path")
    return path


def run(command, log, timeout):
    """Runs a tool into a log and quotes the log's end when it fails."""
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{os.path.basename(command[0])} ran over {timeout} s, see {log}")
    if result.returncode != 0:
        tail = open(log, errors="replace").read().splitlines()[-15:]
        raise Failure(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log}\n"
                      + "\n".join(tail))
    return time.time() - start


def cell_models(work):
    """Standard cells as Yosys reads them from the kit's Liberty."""
    need_file(STDCELL_LIB, "Liberty")
    out = f"{work}/cells.v"
    script = f"{work}/cells.ys"
    with open(script, "w") as handle:
        handle.write(f"read_liberty -ignore_miss_func {STDCELL_LIB}\n")
        handle.write(f"write_verilog -noattr {out}\n")
    run([need_tool("yosys"), "-q", "-s", script], f"{work}/cells.log", 300)
    return [out] + [need_file(path, "model") for path in OWN_MODELS + KIT_MODELS]


def netlists_from_databases(level, stage, work):
    """Writes one netlist per level from its database, the partition included."""
    levels = LEVELS if level == "rangiroa" else ["corr"]
    netlists = []
    for name in levels:
        database = need_file(f"build/{name}/{stage}.odb", "database")
        netlist = f"{work}/{name}_{stage}.v"
        script = f"{work}/write_{name}.tcl"
        with open(script, "w") as handle:
            handle.write(f"read_db {database}\nwrite_verilog {netlist}\n")
        run([need_tool("openroad"), "-no_init", "-exit", "-threads", "1", script],
            f"{work}/write_{name}.log", 300)
        netlists.append(need_file(netlist, "netlist"))
    return netlists


def netlists_of_stage(level, stage, work):
    if stage == "synth":
        levels = LEVELS if level == "rangiroa" else ["corr"]
        return [need_file(f"build/{name}/synth.v", "netlist") for name in levels]
    return netlists_from_databases(level, stage, work)


def compile_and_run(top, sources, defines, plusargs, work, timeout):
    """Icarus, four-state, with the SRAM's functional model."""
    binary = f"{work}/{top}.vvp"
    command = [need_tool("iverilog"), "-g2012", "-DFUNCTIONAL", "-o", binary, "-s", top]
    command += [f"-D{define}" for define in defines] + sources
    compile_seconds = run(command, f"{work}/compile.log", timeout)
    log = f"{work}/sim.log"
    sim_seconds = run([need_tool("vvp"), "-n", binary] + plusargs, log, timeout)
    print(f"icarus: compiled in {compile_seconds:.0f} s, ran in {sim_seconds:.0f} s")
    return open(log, errors="replace").read().splitlines()


def finish(label, failures, summary):
    if failures:
        for failure in failures:
            print(f"error: {failure}")
        print(f"{label} FAIL: {failures[0].splitlines()[0]}")
        sys.exit(1)
    print(f"{label} PASS: {summary}")
