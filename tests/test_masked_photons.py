import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.binner import COUNT_LIMIT  # noqa: E402
from model.engine import Engine  # noqa: E402
from model.words import LINE_MARKER, PIXEL_MARKER, TAG_PIXEL, marker_record, photon_record, pixel_fields  # noqa: E402

RUN = 0x1
PIXEL_OUT = 0x2


def mask_bits(mask):
    return mask << 2


def pixel_counts(engine):
    return [pixel_fields(data)[0] for tag, data in engine.pixel_stream if tag == TAG_PIXEL]


def random_pixels(generator, pixels):
    records = []
    for _ in range(pixels):
        for _ in range(generator.randint(0, 40)):
            records.append(photon_record(generator.randint(0, 1), generator.randint(0, 255)))
        records.append(marker_record(PIXEL_MARKER))
    return records + [marker_record(LINE_MARKER)]


def test_info_reads_revision_two():
    engine = Engine([0] * 512)
    assert engine.info == (2 << 4) | 4


@pytest.mark.parametrize("mask", [0, 1, 2, 3])
def test_photons_are_the_photons_in_pixels(mask):
    generator = random.Random(mask)
    records = random_pixels(generator, 200)
    engine = Engine([0] * 512, control=RUN | PIXEL_OUT | mask_bits(mask)).feed(records)
    unmasked = sum(1 for record in records if record >> 30 == 0 and not (mask >> ((record >> 8) & 1)) & 1)
    assert engine.counters["PHOTONS"] == sum(pixel_counts(engine)) == unmasked
    if mask:
        assert unmasked < sum(1 for record in records if record >> 30 == 0)


def test_mask_change_moves_photons_and_pixel_at_one_photon():
    generator = random.Random(5)
    open_pixel = [photon_record(generator.randint(0, 1), 7) for _ in range(60)]
    counts = set()
    for switch in range(len(open_pixel) + 1):
        engine = Engine([0] * 512, control=RUN | PIXEL_OUT | mask_bits(1))
        engine.feed(open_pixel[:switch] + [("control", RUN | PIXEL_OUT | mask_bits(2))] + open_pixel[switch:])
        engine.feed([marker_record(PIXEL_MARKER)])
        assert engine.counters["PHOTONS"] == pixel_counts(engine)[0]
        counts.add(pixel_counts(engine)[0])
    assert len(counts) > 10


def test_count_limit_counts_dropped_photons_and_not_masked_ones():
    engine = Engine([0] * 512, control=RUN | PIXEL_OUT | mask_bits(2))
    detector0 = photon_record(0, 3)
    detector1 = photon_record(1, 3)
    engine.feed([detector0] * COUNT_LIMIT + [detector1] * 300)
    assert engine.counters["PHOTONS"] == COUNT_LIMIT
    assert "PHOTON_OVERFLOW" not in engine.status
    engine.feed([detector0] * 5 + [detector1] * 300 + [marker_record(PIXEL_MARKER)])
    assert engine.counters["PHOTONS"] == COUNT_LIMIT + 5
    assert "PHOTON_OVERFLOW" in engine.status
    assert pixel_counts(engine) == [255]
