import json
import os
import re
import shlex
import signal
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    KIT / "sg13g2_io/verilog/sg13g2_io.v",
]
SRAM_CORE_MODEL = KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
SRAM_MODELS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist": KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
}
# The kit's SRAM models are zero-delay only with this define.
MODEL_DEFINES = ["FUNCTIONAL"]


def chip_define(top):
    """The benches instantiate the chip that LAPWING_TOP names, lapwing where it is not defined."""
    return [f"LAPWING_TOP={top}"]


class CheckFailed(Exception):
    pass


def fail(message):
    raise CheckFailed(message)


def run_main(main):
    try:
        sys.exit(main())
    except CheckFailed as failure:
        print(f"FAIL {failure}")
        sys.exit(1)


def require(path, what):
    path = Path(path)
    if not path.is_file():
        fail(f"{what} {path} missing")
    return path


def rtl_files(description="design.json", top=None):
    design = require(PROJECT / description, "design description")
    found = json.loads(design.read_text())
    files = found.get("files") or []
    if not files:
        fail(f"{description} lists no RTL files")
    if top and found.get("top") != top:
        fail(f"{description} describes the top {found.get('top')}, not {top}")
    return [require(PROJECT / name, "RTL file") for name in files]


def require_module(path, top):
    path = require(path, "netlist")
    if not re.search(rf"^\s*module\s+{re.escape(top)}\s*\(", path.read_text(errors="replace"), re.M):
        fail(f"module {top} not found in {path}")
    return path


def model_files(sram_models=None):
    models = dict(SRAM_MODELS)
    models.update(sram_models or {})
    return [require(path, "cell model") for path in CELL_MODELS + [SRAM_CORE_MODEL] + list(models.values())]


# SIMULATOR
# The command comes from the make include as a template with {top}, {seed}
# and {files}; plusargs are appended.
def simulator_command(top, seed, file_list):
    template = os.environ.get("CHECK_SIMULATOR", "").strip()
    if not template:
        fail("CHECK_SIMULATOR is not set (the make include tools/checks.mk sets it)")
    words = shlex.split(template)
    if not any("{files}" in word for word in words):
        fail(f"CHECK_SIMULATOR has no {{files}} field: {template}")
    return [word.format(top=top, seed=seed, files=file_list) for word in words]


def simulate(folder, name, top, sources, plusargs=(), include_dirs=(), seed=1, timeout=900, defines=()):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / f"{name}.f"
    lines = [f"+define+{define}" for define in MODEL_DEFINES + list(defines)]
    lines += [f"+incdir+{Path(directory).resolve()}" for directory in include_dirs]
    lines += [str(require(source, "source").resolve()) for source in sources]
    file_list.write_text("\n".join(lines) + "\n")

    command = simulator_command(top, seed, str(file_list)) + list(plusargs)
    log = folder / f"{name}.log"
    (folder / f"{name}.cmd").write_text(shlex.join(command) + "\n")
    # The simulator runs in a session of its own, so that a time-out ends
    # every process that it started.
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=PROJECT,
                                       start_new_session=True)
        except OSError as error:
            fail(f"simulator does not start: {error}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"simulation {name} timed out after {timeout} s (log {log})")
    text = log.read_text(errors="replace")
    if status != 0:
        tail = "\n".join(text.splitlines()[-15:])
        fail(f"simulation {name} exited with {status} (log {log}):\n{tail}")
    return text


def escaped(name):
    """A netlist name as a Verilog reference: plain identifiers stay, others are escaped."""
    if name.replace("_", "a").replace("$", "a").isalnum() and not name[0].isdigit() and name[0] != "$":
        return name
    return f"\\{name} "
