import argparse
import re
from pathlib import Path

from simulation import PROJECT, chip_define, fail, model_files, require, require_module, rtl_files, run_main, simulate

BENCH = [PROJECT / "tests/netlist/bist_tb.sv", PROJECT / "tests/netlist/ring_driver.sv"]
STUCK_MODELS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": PROJECT / "tests/netlist/stuck_sram_512x64.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist": PROJECT / "tests/netlist/stuck_sram_512x32.v",
}
# Failing-macro bits of BIST_STATUS[12:4] and each macro's kind.
MACROS = {
    "u_sample_ram_0": (0, "RM_IHPSG13_1P_512x64_c2_bm_bist"),
    "u_sample_ram_1": (1, "RM_IHPSG13_1P_512x64_c2_bm_bist"),
    "u_sample_ram_2": (2, "RM_IHPSG13_1P_512x64_c2_bm_bist"),
    "u_sample_ram_3": (3, "RM_IHPSG13_1P_512x64_c2_bm_bist"),
    "u_fft_bank_0": (4, "RM_IHPSG13_1P_512x32_c2_bm_bist"),
    "u_fft_bank_1": (5, "RM_IHPSG13_1P_512x32_c2_bm_bist"),
    "u_fft_bank_2": (6, "RM_IHPSG13_1P_512x32_c2_bm_bist"),
    "u_fft_bank_3": (7, "RM_IHPSG13_1P_512x32_c2_bm_bist"),
    "u_packet_ram": (8, "RM_IHPSG13_1P_512x32_c2_bm_bist"),
}
# One stuck cell in each macro in turn: macro, word address, bit and stuck value.
DEFAULT_FAULTS = [
    "u_sample_ram_0:000:0:1", "u_sample_ram_1:1c3:41:0", "u_sample_ram_2:0f0:63:1", "u_sample_ram_3:1ff:32:0",
    "u_fft_bank_0:100:31:0", "u_fft_bank_1:055:7:1", "u_fft_bank_2:0a5:13:1", "u_fft_bank_3:1fe:16:0",
    "u_packet_ram:02a:2:1",
]


def parse_fault(text):
    found = re.fullmatch(r"(\w+):([0-9a-fA-F]+):(\d+):([01])", text)
    if not found or found[1] not in MACROS:
        fail(f"fault {text!r} is not MACRO:ADDRESS:BIT:VALUE with one of {', '.join(MACROS)}")
    return found[1], int(found[2], 16), int(found[3]), int(found[4])


def run(arguments, design, name, fault):
    models = {}
    plusargs = []
    expected = 0
    if fault:
        macro, address, bit, value = fault
        index, kind = MACROS[macro]
        models[kind] = require(STUCK_MODELS[kind], "stuck memory model")
        plusargs = [f"+stuck_macro={macro}.u_macro", f"+stuck_address={address:x}", f"+stuck_bit={bit}",
                    f"+stuck_value={value}"]
        expected = 1 << index
    log = simulate(arguments.out, name, "bist_tb", BENCH + design + model_files(models), plusargs,
                   seed=arguments.seed, timeout=arguments.timeout, defines=chip_define(arguments.top))

    if fault and not re.search(rf"^STUCK CELL \S*{fault[0]}\.u_macro ", log, re.M):
        fail(f"{name}: the stuck model did not take the instance {fault[0]}")
    refused = re.search(r"^BIST REFUSED status (\w{8})", log, re.M)
    running = re.search(r"^BIST RUNNING reset status (\w{8})", log, re.M)
    result = re.search(r"^BIST RESULT status (\w{8}) after (\d+) us", log, re.M)
    if not (refused and running and result):
        fail(f"{name}: the bench did not report the refused start, the run and the result")
    if re.search(r"[^0-9a-fA-F]", refused[1] + running[1] + result[1]):
        fail(f"{name}: unknown bits in the status registers ({refused[1]}, {running[1]}, {result[1]})")
    refused, running, status = int(refused[1], 16), int(running[1], 16), int(result[1], 16)
    busy, done, failed, mask = status & 1, (status >> 1) & 1, (status >> 2) & 1, (status >> 4) & 0x1FF
    names = [macro for macro, (index, _) in MACROS.items() if mask >> index & 1] or ["none"]
    print(f"{name}: BIST_STATUS {status:08x} after {result[2]} us: done {done}, fail {failed}, "
          f"failing macros {', '.join(names)} (mask {mask:03x}, expected {expected:03x})")

    problems = []
    if refused & 0b1001 != 0b1000:
        problems.append(f"a start without the soft resets was not refused (BIST_STATUS {refused:08x})")
    if running & 0b111 != 0b111:
        problems.append(f"core and sample domains not held in reset while BIST runs (RESET_STATUS {running:08x})")
    if busy or not done:
        problems.append("BIST did not finish")
    if mask != expected or failed != (expected != 0):
        problems.append(f"failing macro mask {mask:03x} and fail bit {failed}, expected mask {expected:03x}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Memory BIST through the register ring on a netlist.")
    parser.add_argument("--netlist", help="netlist to test; without it the RTL")
    parser.add_argument("--top", default="lapwing", help="chip module in the netlist or the RTL")
    parser.add_argument("--design", default="design.json", help="design description that lists the chip's RTL")
    parser.add_argument("--fault", action="append", help="MACRO:ADDRESS:BIT:VALUE of a stuck cell (repeatable)")
    parser.add_argument("--out", default="build/checks/bist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    if arguments.netlist:
        design = [require_module(arguments.netlist, arguments.top)]
    else:
        design = rtl_files(arguments.design, arguments.top)
    view = Path(arguments.netlist).stem if arguments.netlist else "rtl"
    arguments.out = Path(arguments.out) / view
    faults = [parse_fault(text) for text in (arguments.fault or DEFAULT_FAULTS)]

    problems = []
    for fault in [None] + faults:
        name = "bist_pass" if fault is None else f"bist_stuck_{fault[0]}"
        problems += [f"{name}: {problem}" for problem in run(arguments, design, name, fault)]
    if problems:
        fail("; ".join(problems))
    print(f"PASS memory BIST on {view} of {arguments.top}: clean macros pass, and each stuck cell fails its own macro alone")
    return 0


if __name__ == "__main__":
    run_main(main)
