import argparse
import copy
import random
from pathlib import Path

from .engine import Engine
from .words import (FRAME_MARKER, LINE_MARKER, PHOTON, PIXEL_MARKER, TAG_FRAME_END, TAG_PIXEL, marker_record,
                    photon_record, pixel_fields, pixel_word, weight_word)

HEADER = "// written by python3 -m model.make_mask_vectors"
SEED = 20262

RUN = 0x1
PIXEL_OUT = 0x2
FRAMES = 0x3f00
ACQUIRE = FRAMES | PIXEL_OUT | RUN
STOPPED = FRAMES | PIXEL_OUT
COUNT_LIMIT = 1 << 20

# bins 0 to 15 keep one sign per component, so a prefix of their photons is between none and all
ONE_SIGN_BINS = range(16)

# bench operations, {operation[7:0], data[31:0]}
RECORD = 0x00
REPEAT = 0x01
CONTROL = 0x02
CONTROL_LIVE = 0x03
WRITE_ASYNC = 0x04
WAIT_QUEUE = 0x05
DRAIN = 0x06
HOLD = 0x07
RESET = 0x08
SNAPSHOT = 0x09
PHOTONS = 0x0a
PIXELS = 0x0b
READS_MIN = 0x0c
READS_MAX = 0x0d
STATUS = 0x0e
CONTROL_READ = 0x0f
TABLE_READ = 0x10
TRAFFIC = 0x11
END = 0x12
PHOTONS_MIN = 0x13
PHOTONS_MAX = 0x14

RESET_TDC = 0
RESET_CORE = 1
RESET_APB = 2

# expected word flag: compare only bits 31:16 of a frame end word
LOOSE_LINE_COUNT = 1

# array sizes of the bench
PROGRAM_SIZE = 8192
EXPECTED_SIZE = 2048
SPLIT_SIZE = 4096

PHOTON_OVERFLOW = 0x2


def mask_bits(mask):
    return (mask & 3) << 2


def weight_table(generator):
    table = [weight_word(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(512)]
    for bin in ONE_SIGN_BINS:
        table[bin] = weight_word(-generator.randint(1, 8), generator.randint(1, 8))
        table[256 + bin] = weight_word(generator.randint(1, 8), -generator.randint(1, 8))
    return table


class Traffic:
    def __init__(self, generator):
        self.generator = generator

    def photon(self, detector=None, bins=None):
        generator = self.generator
        if detector is None:
            detector = generator.randint(0, 1)
        bin = generator.choice(bins) if bins is not None else generator.randint(0, 255)
        return photon_record(detector, bin, generator.getrandbits(21))

    def marker(self, kind):
        return marker_record(kind, self.generator.getrandbits(30))

    def photons(self, count, detector=None, bins=None):
        return [self.photon(detector, bins) for _ in range(count)]

    def pixel(self, count, detector=None, bins=None):
        return self.photons(count, detector, bins) + [self.marker(PIXEL_MARKER)]

    def line(self, pixels, most=4):
        records = []
        for _ in range(pixels):
            records += self.pixel(self.generator.randint(0, most))
        return records + [self.marker(LINE_MARKER)]

    def frame(self, lines, shortest=3, longest=20, most=4):
        records = [self.marker(FRAME_MARKER)]
        for _ in range(lines):
            records += self.line(self.generator.randint(shortest, longest), most)
        return records

    def crowded_pixels(self):
        # each detector alone past the count saturation, both together, and a line cut by a frame marker
        records = self.pixel(300, 0) + self.pixel(300, 1)
        mixed = self.photons(280, 0) + self.photons(20, 1)
        self.generator.shuffle(mixed)
        records += mixed + [self.marker(PIXEL_MARKER)]
        records += self.pixel(0) + self.pixel(1, 0) + self.pixel(1, 1)
        records += self.photons(5) + [self.marker(LINE_MARKER)]
        records += self.pixel(3) + self.pixel(2) + self.photons(4) + [self.marker(FRAME_MARKER)]
        return records


class Program:
    def __init__(self, table):
        self.table = table
        self.operations = []
        self.lower = []
        self.upper = []
        self.engine = Engine(table)
        self.taken = 0
        self.reads = 0
        self.control = 0
        self.loose_frame_end = False
        self.base_photons = 0
        self.base_pixels = 0
        self.base_reads = 0
        self.splits = []

    def operation(self, code, data=0):
        self.operations.append((code << 32) | (data & 0xffffffff))

    # model bookkeeping
    def reads_of(self, engine, records):
        reads = 0
        for record in records:
            binner = engine.binner
            photon = (record >> 30) & 3 == PHOTON
            masked = binner.detector_mask >> ((record >> 8) & 1) & 1
            if binner.run and photon and not masked:
                reads += 1
            engine.record(record)
        return reads

    def flag(self, tag):
        if tag == TAG_FRAME_END and self.loose_frame_end:
            self.loose_frame_end = False
            return LOOSE_LINE_COUNT
        return 0

    def take_words(self):
        stream = self.engine.pixel_stream
        for tag, data in stream[self.taken:]:
            word = (self.flag(tag) << 34) | (tag << 32) | data
            self.lower.append(word)
            self.upper.append(word)
        self.taken = len(stream)
        assert not self.engine.lag_stream

    # operations
    def records(self, records):
        for record in records:
            self.operation(RECORD, record)
        self.reads += self.reads_of(self.engine, records)
        self.take_words()

    def repeat(self, record, count):
        self.operation(REPEAT, count)
        self.operation(RECORD, record)
        self.reads += self.reads_of(self.engine, [record] * count)
        self.take_words()

    def write_control(self, value):
        self.operation(DRAIN, len(self.lower))
        self.operation(CONTROL, value)
        self.engine.write_control(value)
        self.control = self.engine.control
        self.take_words()

    def traffic(self, ready_percent, gap_percent):
        self.operation(TRAFFIC, (gap_percent << 8) | ready_percent)

    def snapshot(self):
        self.operation(SNAPSHOT)
        counters = self.engine.counters
        self.base_photons = counters["PHOTONS"]
        self.base_pixels = counters["PIXELS"]
        self.base_reads = self.reads

    def check(self, reads_low=None, reads_high=None, photons=None):
        counters = self.engine.counters
        self.operation(DRAIN, len(self.lower))
        if photons is None:
            self.operation(PHOTONS, counters["PHOTONS"] - self.base_photons)
        else:
            self.operation(PHOTONS_MIN, photons[0] - self.base_photons)
            self.operation(PHOTONS_MAX, photons[1] - self.base_photons)
        self.operation(PIXELS, counters["PIXELS"] - self.base_pixels)
        reads = self.reads - self.base_reads
        self.operation(READS_MIN, reads if reads_low is None else reads_low)
        self.operation(READS_MAX, reads if reads_high is None else reads_high)

    def check_overflow(self):
        expected = PHOTON_OVERFLOW if self.engine.binner.photon_overflow else 0
        self.operation(STATUS, (expected << 8) | PHOTON_OVERFLOW)
        self.engine.binner.photon_overflow = False

    def read_control(self):
        self.operation(CONTROL_READ, self.control)

    def read_table(self, entry):
        self.operation(TABLE_READ, entry)
        self.reads += 1

    def live_change(self, value, photons, rest, queue_left):
        # The photons of one pixel are on their way when CONTROL is written, and the pixel marker
        # follows only once CONFIG_BUSY is seen low. The model closes that pixel with the change
        # before each of its photons and after the last one.
        for record in photons:
            self.operation(RECORD, record)
        self.operation(WAIT_QUEUE, queue_left)
        self.operation(CONTROL_LIVE, value)
        for record in rest:
            self.operation(RECORD, record)

        splits = self.split_words(photons, value, rest[0])
        early = copy.deepcopy(self.engine)
        early.write_control(value)
        early_reads = self.reads_of(early, photons + rest)
        late = self.engine
        late_reads = self.reads_of(late, photons)
        late.write_control(value)
        late_reads += self.reads_of(late, rest)

        early_words = early.pixel_stream[self.taken:]
        late_words = late.pixel_stream[self.taken:]
        assert len(early_words) == len(late_words)
        open_words = 0
        for (tag, early_data), (late_tag, late_data) in zip(early_words, late_words):
            assert tag == late_tag
            if tag == TAG_PIXEL:
                fields = list(zip(pixel_fields(early_data), pixel_fields(late_data)))
                low = pixel_word(*[min(pair) for pair in fields])
                high = pixel_word(*[max(pair) for pair in fields])
            else:
                assert early_data == late_data
                low = high = early_data
            open_words += low != high
            flag = self.flag(tag)
            self.lower.append((flag << 34) | (tag << 32) | low)
            self.upper.append((flag << 34) | (tag << 32) | high)
        assert open_words == 1
        self.splits.append(splits)
        self.taken = len(late.pixel_stream)
        self.control = late.control
        low_reads, high_reads = sorted((early_reads, late_reads))
        self.reads += low_reads
        photons = sorted((early.counters["PHOTONS"], late.counters["PHOTONS"]))
        return high_reads - low_reads, photons

    def split_words(self, photons, value, marker):
        words = set()
        for split in range(len(photons) + 1):
            engine = copy.deepcopy(self.engine)
            engine.feed(photons[:split] + [("control", value)] + photons[split:] + [marker])
            closed = [data for tag, data in engine.pixel_stream[self.taken:] if tag == TAG_PIXEL]
            assert len(closed) == 1
            words.add(closed[0])
        return sorted(words)

    def hold(self, records, queue_left):
        self.operation(DRAIN, len(self.lower))
        self.operation(HOLD)
        for record in records:
            self.operation(RECORD, record)
        self.operation(WAIT_QUEUE, queue_left)

    def reset(self, which, delay_ns, first_write=None, restart=ACQUIRE):
        # the engine restarts from a reset state; records cut by the reset are never modelled
        data = which | (delay_ns << 4)
        if first_write is not None:
            data |= 4
        written = restart if which == RESET_APB else first_write
        if written is not None:
            data |= written << 16
            self.control = written
        self.operation(RESET, data)
        self.engine = Engine(self.table, control=self.control)
        self.taken = 0
        self.loose_frame_end = True
        self.read_control()
        self.snapshot()

    def end(self):
        self.operation(DRAIN, len(self.lower))
        self.operation(END, len(self.lower))


def detector_run(generator, table, mask):
    traffic = Traffic(generator)
    program = Program(table)
    program.traffic(80, 10)
    program.write_control(ACQUIRE | mask_bits(mask))
    program.snapshot()
    program.records(traffic.frame(4))
    program.records(traffic.crowded_pixels())
    program.records(traffic.frame(3, most=8))
    program.records([traffic.marker(FRAME_MARKER)])
    program.check()
    program.check_overflow()
    program.write_control(STOPPED | mask_bits(mask))
    program.read_control()
    program.end()
    return program


def table_enable_run(generator, table):
    traffic = Traffic(generator)
    program = Program(table)
    program.traffic(100, 0)

    # an APB table read is one enabled cycle
    program.snapshot()
    program.read_table(300)
    program.read_table(44)
    program.check()

    for mask in (1, 2, 3, 0):
        program.write_control(ACQUIRE | mask_bits(mask))
        program.records([traffic.marker(FRAME_MARKER)])
        for detector in (0, 1):
            program.snapshot()
            program.records(traffic.pixel(200, detector) + traffic.pixel(64, detector))
            program.check()
        program.snapshot()
        alternate = [traffic.photon(index % 2) for index in range(120)]
        program.records(alternate + [traffic.marker(PIXEL_MARKER)] + traffic.line(6, 6))
        program.check()
        program.write_control(STOPPED | mask_bits(mask))

    # records while stopped read nothing
    program.write_control(STOPPED)
    program.snapshot()
    program.records(traffic.line(8, 6))
    program.check()
    program.end()
    return program


def stopped_run(generator, table):
    traffic = Traffic(generator)
    program = Program(table)
    program.traffic(85, 5)
    program.write_control(ACQUIRE)
    program.records(traffic.frame(2))
    for mask in (1, 2, 3, 0, 2):
        # mask written while stopped, records discarded, then acquisition with the same mask
        program.write_control(STOPPED | mask_bits(mask))
        program.read_control()
        program.snapshot()
        program.records(traffic.line(5, 6))
        program.check()
        program.write_control(ACQUIRE | mask_bits(mask))
        program.snapshot()
        program.records(traffic.frame(2) + traffic.pixel(40) + traffic.pixel(3))
        program.check()
    program.write_control(STOPPED)
    program.end()
    return program


def running_run(generator, table):
    traffic = Traffic(generator)
    program = Program(table)
    program.traffic(90, 0)
    program.write_control(ACQUIRE)
    program.records(traffic.frame(1))
    # one mask bit changes at a time, so each component of the open pixel lies between its two ends
    for old, new in ((0, 2), (2, 0), (0, 1), (1, 0), (2, 3), (3, 2), (1, 3), (3, 1)):
        if program.control != ACQUIRE | mask_bits(old):
            program.write_control(ACQUIRE | mask_bits(old))
        program.snapshot()
        program.records(traffic.line(4) + traffic.pixel(6))
        changed = (old ^ new) >> 1
        photons = []
        for index in range(180):
            detector = changed if index % 3 else 1 - changed
            photons.append(traffic.photon(detector, ONE_SIGN_BINS))
        rest = [traffic.marker(PIXEL_MARKER)] + traffic.pixel(8) + traffic.line(4)
        spread, photon_bounds = program.live_change(ACQUIRE | mask_bits(new), photons, rest, 150)
        program.check(program.reads - program.base_reads, program.reads - program.base_reads + spread, photon_bounds)
    program.snapshot()
    program.records([traffic.marker(FRAME_MARKER)])
    program.check()
    program.end()
    return program


def reset_run(generator, table, which):
    traffic = Traffic(generator)
    program = Program(table)
    program.traffic(80, 5)
    masks = (2, 1, 3, 2, 1, 3, 2, 1, 3, 2)
    program.write_control(ACQUIRE | mask_bits(masks[-1]))
    program.snapshot()
    program.records(traffic.frame(2))
    program.check()
    for point, mask in enumerate(masks):
        # mid-traffic, with a CONTROL write on its way for the even points
        junk = []
        for _ in range(6):
            junk += traffic.line(generator.randint(5, 10))
        if which == RESET_APB:
            # presetn falls in a burst of masked photons, which clk_tdc must neither count nor read
            program.write_control(ACQUIRE | mask_bits(mask))
            detector = None if mask == 3 else mask - 1
            program.hold(junk + traffic.photons(64, detector), 64)
        else:
            program.hold(junk, 100)
        if point % 2 == 0:
            program.operation(WRITE_ASYNC, ACQUIRE | mask_bits(mask))
            program.control = ACQUIRE | mask_bits(mask)
        delay = 60 + 29 * point
        first_write = None
        if point % 4 == 1:
            first_write = ACQUIRE | mask_bits(mask)
        program.reset(which, delay, first_write)
        program.records(traffic.frame(2) + traffic.pixel(30) + traffic.line(3))
        program.check()
        program.check_overflow()
    program.end()
    return program


def registers_run(generator, table):
    traffic = Traffic(generator)
    program = Program(table)
    program.traffic(100, 0)
    program.read_control()
    for value in (0x4, 0x8, 0xc, 0xffff_fffe, 0xffff_fff2, 0x0000_0d0f, 0xffff_fff0, 0x0):
        program.write_control(value)
        program.read_control()
    # reserved bits set around a mask of detector 0
    program.write_control(0xffff_fff7)
    program.read_control()
    program.snapshot()
    program.records(traffic.frame(2) + traffic.crowded_pixels())
    program.check()
    program.write_control(0x0)
    program.read_control()
    program.end()
    return program


def count_limit_run(generator, table):
    traffic = Traffic(generator)
    program = Program(table)
    program.traffic(100, 0)
    program.write_control(ACQUIRE | mask_bits(2))
    program.records([traffic.marker(FRAME_MARKER)] + traffic.pixel(2))
    program.snapshot()
    program.repeat(photon_record(0, 200), COUNT_LIMIT)
    program.check()
    program.check_overflow()

    # masked photons past the limit are neither counted nor read
    program.snapshot()
    program.records(traffic.photons(600, 1))
    program.check()
    program.check_overflow()

    # the next photon of detector 0 is dropped
    program.records(traffic.photons(1, 0))
    program.check_overflow()
    program.snapshot()
    program.records([traffic.marker(PIXEL_MARKER)] + traffic.pixel(2) + [traffic.marker(LINE_MARKER)])
    program.records([traffic.marker(FRAME_MARKER)])
    program.check()
    program.end()
    return program


def scenarios():
    generator = random.Random(SEED)
    table = weight_table(generator)
    runs = {
        "detector0": detector_run(generator, table, 1),
        "detector1": detector_run(generator, table, 2),
        "both": detector_run(generator, table, 3),
        "table_enable": table_enable_run(generator, table),
        "stopped": stopped_run(generator, table),
        "running": running_run(generator, table),
        "reset_tdc": reset_run(generator, table, RESET_TDC),
        "reset_core": reset_run(generator, table, RESET_CORE),
        "reset_apb": reset_run(generator, table, RESET_APB),
        "registers": registers_run(generator, table),
        "count_limit": count_limit_run(generator, table),
    }
    return table, runs


def write_hex(path, note, values, digits):
    lines = [f"{HEADER}: {note}"]
    lines.extend(f"{value:0{digits}x}" for value in values)
    path.write_text("\n".join(lines) + "\n")


def write_vectors(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    table, runs = scenarios()
    write_hex(folder / "weights.hex", "512 table entries {detector, bin}, [11:0] wa, [23:12] wb", table, 8)
    for name, program in runs.items():
        assert len(program.operations) <= PROGRAM_SIZE and len(program.lower) <= EXPECTED_SIZE, name
        assert sum(len(candidates) + 1 for candidates in program.splits) <= SPLIT_SIZE, name
        write_hex(folder / f"{name}.hex", f"{len(program.operations)} operations {{operation[7:0], data[31:0]}}",
                  program.operations, 10)
        note = "{flags[1:0], tag[1:0], data[31:0]}, flag 1: frame end line count not compared"
        write_hex(folder / f"{name}_lower.hex", f"{len(program.lower)} lowest expected words {note}",
                  program.lower, 9)
        write_hex(folder / f"{name}_upper.hex", f"{len(program.upper)} highest expected words {note}",
                  program.upper, 9)
        if program.splits:
            words = []
            for candidates in program.splits:
                words.append((1 << 32) | len(candidates))
                words.extend(candidates)
            write_hex(folder / f"{name}_splits.hex", "for each pixel open at a mask change, "
                      "{1, number of words} and then every word that it can close with", words, 9)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default="tb/mask_vectors")
    arguments = parser.parse_args()
    write_vectors(arguments.output)


if __name__ == "__main__":
    main()
