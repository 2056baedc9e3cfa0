from .words import (FRAME_MARKER, LINE_MARKER, PHOTON, PIXEL_MARKER, pixel_word, saturate, to_signed,
                    weights_of)

ENTRY_PIXEL = 0
ENTRY_LINE_END = 1
ENTRY_FRAME_END = 2
ENTRY_STOP = 3

COUNT_LIMIT = 1 << 20
SUM_BITS = 32


class Binner:
    def __init__(self, table):
        self.load_table(table)
        self.run = False
        self.detector_mask = 0
        self.photon_overflow = False
        self.photons = 0
        self.pixels = 0
        self.clear_pixel()

    def load_table(self, table):
        if len(table) != 512:
            raise ValueError(f"weight table has {len(table)} entries, not 512")
        self.weights = [weights_of(word) for word in table]

    def clear_pixel(self):
        self.count = 0
        self.sum_a = 0
        self.sum_b = 0

    def set_run(self, run):
        entries = []
        if self.run and not run:
            self.clear_pixel()
            entries.append((ENTRY_STOP, 0))
        self.run = run
        return entries

    def add_photon(self, wa, wb):
        if self.count == COUNT_LIMIT:
            self.photon_overflow = True
            return
        self.count += 1
        self.sum_a = to_signed(self.sum_a + wa, SUM_BITS)
        self.sum_b = to_signed(self.sum_b + wb, SUM_BITS)

    def close_pixel(self):
        word = pixel_word(min(self.count, 255), saturate(self.sum_a, 12), saturate(self.sum_b, 12))
        self.clear_pixel()
        return word

    def take(self, record):
        if not self.run:
            return None
        kind = (record >> 30) & 3

        if kind == PHOTON:
            if self.detector_mask & (1 << ((record >> 8) & 1)):
                return None
            self.photons = (self.photons + 1) & 0xffffffff
            wa, wb = self.weights[record & 0x1ff]
            self.add_photon(wa, wb)
            return None

        if kind == PIXEL_MARKER:
            self.pixels = (self.pixels + 1) & 0xffffffff
            return (ENTRY_PIXEL, self.close_pixel())

        self.clear_pixel()
        if kind == LINE_MARKER:
            return (ENTRY_LINE_END, 0)
        assert kind == FRAME_MARKER
        return (ENTRY_FRAME_END, 0)
