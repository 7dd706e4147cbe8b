import subprocess
from dataclasses import dataclass
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
RELEASE = "09ad252"
MODELS = ("sg13g2_slgcp_1.sv", "clock_toggle.sv")


@dataclass
class Unit:
    files: tuple         # read in this order, the unit last
    depth: int           # solver steps, two to a core clock cycle
    missed: tuple        # a gate enable that misses a load: (text in the unit, replacement)
    missed_depth: int    # steps within which the missed load shows
    apart: str = ""      # registers whose contents may differ from the release, as a selection
    top: str = ""        # a view of the unit's ports, where one is compared only when used
    cut: tuple = ()      # unchanged modules that stand as cut points, from stubs in the proof file
    parameters: str = "" # the unit's parameters as the core sets them


UNITS = {
    "mbist": Unit(("synchronizer.sv", "clock_gate.sv", "mbist.sv"), 12,
                  (".enable      (busy),", ".enable      (busy && !bist_enable),"), 24,
                  " w:*_capture %d"),
    "register_file": Unit(("synchronizer.sv", "clock_gate.sv", "register_counter.sv", "register_file.sv"), 4,
                          (".enable      (write_strobe),",
                           ".enable      (write_strobe && core_address == 8'h10),"), 24),
    "packet_buffer": Unit(("clock_gate.sv", "packet_buffer.sv"), 8,
                          (".enable      (closed_push),",
                           ".enable      (closed_push && closed_tail != 4'd0),"), 8,
                          " w:*read_capture %d w:*write_data %d", "packet_buffer_view"),
    "fft_engine": Unit(("lapwing_pkg.sv", "clock_gate.sv", "fft_engine.sv"), 4,
                       (".enable      (load_start),", ".enable      (load_start && load_job.sf_index != 2'd3),"),
                       8, cut=("twiddle_rom", "complex_multiplier", "butterfly")),
}


def read_copy(name, unit, spec):
    sources = " ".join(f"{name}/{file}" for file in spec.files)
    top = spec.top or unit
    options = (" --empty-blackboxes" if spec.cut else "") + spec.parameters
    cut = "".join(f" {top}/t:{module}" for module in spec.cut)
    return f"""read_slang{options} {sources} {' '.join(MODELS)} {unit}_proof.sv --top {top}
hierarchy -top {top}
proc
formalff -clk2ff w:*formal_clock %co
setattr -unset replaced_by_gclk w:*
flatten
{f"expose -evert{cut}" + chr(10) if cut else ""}memory_map
opt_clean
chformal -assert -remove a:src={name}/*
rename {top} {name}
add -input scan_en 1 {name}
design -stash {name}
"""


def job(unit, spec, depth):
    return f"""[options]
mode prove
depth {depth}
multiclock on

[engines]
smtbmc yices

[script]
{read_copy("release", unit, spec)}{read_copy("gated", unit, spec)}design -copy-from release -as release release
design -copy-from gated -as gated gated
expose -dff -shared release gated{spec.apart}
miter -equiv -flatten -make_assert release gated miter
hierarchy -top miter
setundef -zero -init

[files]
release
gated
{chr(10).join(MODELS)}
{unit}_proof.sv
"""


def prove(tmp_path, unit, replace=None, depth=None):
    spec = UNITS[unit]
    for name in ("release", "gated"):
        (tmp_path / name).mkdir()
    for file in spec.files:
        release = subprocess.run(["git", "show", f"{RELEASE}:rtl/{file}"], cwd=ROOT,
                                 capture_output=True, text=True, check=True).stdout
        (tmp_path / "release" / file).write_text(release)
        gated = (ROOT / "rtl" / file).read_text()
        if replace and file == f"{unit}.sv":
            assert gated.count(replace[0]) == 1
            gated = gated.replace(*replace)
        (tmp_path / "gated" / file).write_text(gated)
    for module in spec.cut:
        release = subprocess.run(["git", "show", f"{RELEASE}:rtl/{module}.sv"], cwd=ROOT,
                                 capture_output=True, text=True, check=True).stdout
        assert (ROOT / "rtl" / f"{module}.sv").read_text() == release, f"{module} changed"
    for file in (*MODELS, f"{unit}_proof.sv"):
        (tmp_path / file).write_text((HERE / file).read_text())
    (tmp_path / f"{unit}.sby").write_text(job(unit, spec, depth or spec.depth))
    return subprocess.run(["sby", "-f", f"{unit}.sby"], cwd=tmp_path, capture_output=True,
                          text=True, timeout=600)


@pytest.mark.parametrize("unit", UNITS)
def test_gated_unit_equals_release(tmp_path, unit):
    result = prove(tmp_path, unit)
    assert result.returncode == 0, result.stdout[-3000:]
    assert "DONE (PASS" in result.stdout


@pytest.mark.parametrize("unit", UNITS)
def test_a_missed_load_is_found(tmp_path, unit):
    result = prove(tmp_path, unit, UNITS[unit].missed, UNITS[unit].missed_depth)
    assert result.returncode != 0
    assert "DONE (FAIL" in result.stdout and "create_miter_equiv" in result.stdout
