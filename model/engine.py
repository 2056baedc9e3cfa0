from .binner import Binner
from .core import Core

CONTROL_MASK = 0x3f0f
REVISION = 2


class Engine:
    def __init__(self, table, lanes=4, control=0):
        self.binner = Binner(table)
        self.core = Core(lanes)
        self.control = 0
        self.write_control(control)

    def write_control(self, value):
        self.control = value & CONTROL_MASK
        self.core.set_control(self.control)
        self.binner.detector_mask = (self.control >> 2) & 3
        for entry in self.binner.set_run(bool(self.control & 1)):
            self.core.take(entry)

    def record(self, word):
        entry = self.binner.take(word)
        if entry is not None:
            self.core.take(entry)

    def feed(self, items):
        for item in items:
            if isinstance(item, int):
                self.record(item)
            elif item[0] == "control":
                self.write_control(item[1])
            else:
                raise ValueError(f"unknown item {item!r}")
        return self

    @property
    def pixel_stream(self):
        return self.core.pixel_stream

    @property
    def lag_stream(self):
        return self.core.lag_stream

    @property
    def windows(self):
        return self.core.windows

    @property
    def status(self):
        flags = set()
        if self.core.window_lost:
            flags.add("WINDOW_LOST")
        if self.binner.photon_overflow:
            flags.add("PHOTON_OVERFLOW")
        if self.core.line_long:
            flags.add("LINE_LONG")
        return flags

    @property
    def info(self):
        return (REVISION << 4) | self.core.correlator.lanes

    @property
    def counters(self):
        return {
            "PHOTONS": self.binner.photons,
            "PIXELS": self.binner.pixels,
            "LINES_VALID": self.core.lines_valid,
            "LINES_INVALID": self.core.lines_invalid,
            "WINDOWS": self.core.windows_dumped,
        }
