import os
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LEF_FILES = [
    KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    KIT / "sg13g2_io/lef/sg13g2_io.lef",
    KIT / "sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    KIT / "sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
]


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.subkind = ""
        self.width = 0.0
        self.height = 0.0
        self.directions = {}

    @property
    def area(self):
        return self.width * self.height

    def outputs(self):
        return {pin for pin, direction in self.directions.items() if direction == "OUTPUT"}

    def inputs(self):
        return {pin for pin, direction in self.directions.items() if direction == "INPUT"}


def read_lef(paths=LEF_FILES):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise FileNotFoundError(f"cell view {path} missing")
        master = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = masters.setdefault(words[1], Master(words[1]))
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None and len(words) > 1:
                master.kind = words[1]
                master.subkind = words[2] if len(words) > 2 else ""
            elif words[0] == "SIZE" and len(words) >= 4:
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master.directions[pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    return masters
