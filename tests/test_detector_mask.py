import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.binner import COUNT_LIMIT, Binner  # noqa: E402
from model.casefile import CaseMismatch, load_case, run_case  # noqa: E402
from model.engine import Engine  # noqa: E402
from model.make_mask_vectors import write_vectors  # noqa: E402
from model.words import (FRAME_MARKER, LINE_MARKER, PHOTON, PIXEL_MARKER, TAG_PIXEL, marker_record,  # noqa: E402
                         photon_record, pixel_fields, saturate, weight_word, weights_of)

CASES = Path(__file__).parent / "cases" / "detector_mask"
# the release bench copy that make bench-copy writes
MASK_VECTORS = Path(__file__).resolve().parents[1] / "build" / "bench" / "tb" / "mask_vectors"

RUN = 0x1
PIXEL_OUT = 0x2
MASK_SHIFT = 2
TWO_FRAMES = 1 << 8


def mask_bits(mask):
    return mask << MASK_SHIFT


def detector(record):
    return (record >> 8) & 1


def is_photon(record):
    return (record >> 30) == PHOTON


# bad models

class MaskIgnoredBinner(Binner):
    def take(self, record):
        mask = self.detector_mask
        self.detector_mask = 0
        entry = super().take(record)
        self.detector_mask = mask
        return entry


class SwappedMaskBinner(Binner):
    def take(self, record):
        mask = self.detector_mask
        self.detector_mask = ((mask & 1) << 1) | (mask >> 1)
        entry = super().take(record)
        self.detector_mask = mask
        return entry


class MaskedCountedBinner(Binner):
    def take(self, record):
        entry = super().take(record)
        if self.run and is_photon(record) and (self.detector_mask >> detector(record)) & 1:
            self.photons = (self.photons + 1) & 0xffffffff
        return entry


class LimitBeforeMaskBinner(Binner):
    def take(self, record):
        if self.run and is_photon(record) and self.count == COUNT_LIMIT:
            self.photon_overflow = True
        return super().take(record)


class LateMaskBinner(Binner):
    # the mask of each CONTROL write takes effect only with the next write

    @property
    def detector_mask(self):
        return self.applied_mask

    @detector_mask.setter
    def detector_mask(self, value):
        self.applied_mask = getattr(self, "written_mask", 0)
        self.written_mask = value


VARIANTS = [
    ("mask_detector_zero", SwappedMaskBinner),
    ("mask_detector_one", MaskIgnoredBinner),
    ("mask_both_detectors", MaskedCountedBinner),
    ("mask_count_limit", LimitBeforeMaskBinner),
    ("mask_with_run", LateMaskBinner),
]


def variant_engine(case, binner_class=Binner):
    engine = Engine(case.table, case.lanes)
    engine.binner = binner_class(case.table)
    return engine


# cases

def test_every_case_has_a_bad_variant():
    assert sorted(row[0] for row in VARIANTS) == sorted(path.stem for path in CASES.glob("*.case"))


@pytest.mark.parametrize("name, binner_class", VARIANTS, ids=[row[0] for row in VARIANTS])
def test_case_passes_and_fails_on_bad_variant(name, binner_class):
    case = load_case(CASES / f"{name}.case")
    run_case(case, variant_engine(case))
    with pytest.raises(CaseMismatch) as failure:
        run_case(case, variant_engine(case, binner_class))
    print(failure.value)


# random traffic of both detectors

def random_table(generator):
    return [weight_word(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(512)]


def random_traffic(generator, frames=2, lines=3, pixels=256):
    records = [marker_record(FRAME_MARKER)]
    for _ in range(frames):
        for _ in range(lines):
            for _ in range(pixels):
                for _ in range(generator.randint(0, 5)):
                    records.append(photon_record(generator.randint(0, 1), generator.randint(0, 255)))
                records.append(marker_record(PIXEL_MARKER))
            records.append(marker_record(LINE_MARKER))
        records.append(marker_record(FRAME_MARKER))
    return records


def without_detectors(records, mask):
    return [record for record in records if not (is_photon(record) and (mask >> detector(record)) & 1)]


@pytest.fixture(scope="module")
def traffic():
    generator = random.Random(11)
    return random_table(generator), random_traffic(generator)


def run_engine(table, records, control):
    return Engine(table, control=control).feed(records)


@pytest.mark.parametrize("mask", [1, 2, 3], ids=["detector_zero", "detector_one", "both"])
def test_mask_equals_filtered_traffic(traffic, mask):
    table, records = traffic
    control = RUN | PIXEL_OUT | TWO_FRAMES
    masked = run_engine(table, records, control | mask_bits(mask))
    filtered = run_engine(table, without_detectors(records, mask), control)

    assert masked.pixel_stream == filtered.pixel_stream
    assert masked.lag_stream == filtered.lag_stream
    assert masked.status == filtered.status

    photons = sum(1 for record in records if is_photon(record))
    assert masked.counters == filtered.counters
    assert filtered.counters["PHOTONS"] < photons


def test_both_detectors_masked_gives_empty_pixels(traffic):
    table, records = traffic
    control = RUN | PIXEL_OUT | TWO_FRAMES
    plain = run_engine(table, records, control)
    masked = run_engine(table, records, control | mask_bits(3))

    pixels = [data for tag, data in masked.pixel_stream if tag == TAG_PIXEL]
    assert len(pixels) == 2 * 3 * 256
    assert all(pixel_fields(data) == (0, 0, 0) for data in pixels)
    assert all(sums == (0, 0, 0) for window in masked.windows for sums in window)
    assert masked.counters["PIXELS"] == plain.counters["PIXELS"]
    assert masked.counters["PHOTONS"] == 0
    assert masked.counters["LINES_VALID"] == plain.counters["LINES_VALID"] == 6


def test_traffic_is_not_trivial(traffic):
    table, records = traffic
    control = RUN | PIXEL_OUT | TWO_FRAMES
    engines = [run_engine(table, records, control | mask_bits(mask)) for mask in range(4)]
    assert len({tuple(engine.pixel_stream) for engine in engines}) == 4
    assert len(engines[0].windows) == 1
    assert any(sums != (0, 0, 0) for sums in engines[0].windows[0])
    assert engines[1].windows != engines[0].windows


# register

def test_control_keeps_mask_bits():
    engine = Engine([0] * 512)
    engine.write_control(0xfffffffe)
    assert engine.control == 0x3f0e
    assert engine.binner.detector_mask == 3
    engine.write_control(0x5)
    assert engine.control == 0x5
    assert engine.binner.detector_mask == 1


def test_reserved_mask_bits_written_as_zero_leave_the_pixel_unchanged(traffic):
    table, records = traffic
    control = RUN | PIXEL_OUT | TWO_FRAMES
    engine = run_engine(table, records, control)
    release_engine = Engine(table)
    release_engine.binner = MaskIgnoredBinner(table)
    release_engine.write_control(control)
    release_engine.feed(records)
    assert engine.pixel_stream == release_engine.pixel_stream
    assert engine.counters == release_engine.counters


# mask change while RUN is 1

def expected_pixel(table, photons, masks):
    count = 0
    sum_a = 0
    sum_b = 0
    for record, mask in zip(photons, masks):
        if (mask >> detector(record)) & 1:
            continue
        wa, wb = weights_of(table[record & 0x1ff])
        count += 1
        sum_a += wa
        sum_b += wb
    return min(count, 255), saturate(sum_a, 12), saturate(sum_b, 12)


@pytest.mark.parametrize("old, new", [(0, 2), (2, 0), (1, 2), (0, 3)])
def test_mask_change_in_a_pixel_switches_at_one_record(old, new):
    generator = random.Random(old * 4 + new)
    table = random_table(generator)
    before = [photon_record(generator.randint(0, 1), generator.randint(0, 255)) for _ in range(12)]
    open_pixel = [photon_record(generator.randint(0, 1), generator.randint(0, 255)) for _ in range(12)]
    after = [photon_record(generator.randint(0, 1), generator.randint(0, 255)) for _ in range(12)]
    pixel = marker_record(PIXEL_MARKER)
    control = RUN | PIXEL_OUT

    for switch in range(len(open_pixel) + 1):
        engine = Engine(table, control=control | mask_bits(old))
        engine.feed(before + [pixel] + open_pixel[:switch])
        engine.write_control(control | mask_bits(new))
        engine.feed(open_pixel[switch:] + [pixel] + after + [pixel])

        masks = [old] * switch + [new] * (len(open_pixel) - switch)
        assert [pixel_fields(data) for _, data in engine.pixel_stream] == [
            expected_pixel(table, before, [old] * len(before)),
            expected_pixel(table, open_pixel, masks),
            expected_pixel(table, after, [new] * len(after)),
        ]


# programs of the bench's mask runs

def test_committed_mask_vectors_match_generator(tmp_path):
    write_vectors(tmp_path)
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == sorted(path.name for path in MASK_VECTORS.iterdir())
    for name in names:
        text = (MASK_VECTORS / name).read_text()
        assert text.startswith("// written by python3 -m model.make_mask_vectors"), name
        assert (tmp_path / name).read_text() == text, name
