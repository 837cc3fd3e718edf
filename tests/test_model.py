"""Hand-worked checks of the reference model against the interface specification."""

import random
import sys
from dataclasses import replace
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import make_cases  # noqa: E402
import rrm_model as rrm  # noqa: E402
from rrm_model import COLUMN, ROW, Loader, Primitive, Record, triangle, vertex  # noqa: E402


def table_word(view, tile, code):
    return view << 16 | tile << 8 | code


def load(loader, axis, view, codes):
    for tile, code in enumerate(codes):
        assert loader.write(axis, table_word(view, tile, code))


def uniform_tables(view, code):
    loader = Loader()
    load(loader, COLUMN, view, [code] * 64)
    load(loader, ROW, view, [code] * 64)
    return loader


def corners(*points):
    return [vertex(x, y) for x, y in points]


# field packing

def test_record_bit_positions():
    record = Record(mask=0x8001, x=1, y=2, view=3, prim_id=0x1FFFF)
    assert record.pack() == 0x7FFFF00080018001
    assert Record.unpack(0x7FFFF00080018001) == record


def test_primitive_bit_positions():
    zero = ((0, 0, 0), (0, 0, 0), (0, 0, 0))
    assert Primitive(((-1, 0, 0), (0, 0, 0), (0, 0, 0)), 0, 0, 0, 0, 0, 0).pack() == 0x3FFFF
    assert Primitive(zero, 1, 0, 0, 0, 0, 0).pack() == 1 << 71
    assert Primitive(zero, 0, 0, 0, 63, 0, 0).pack() == 0x3F << 89
    assert Primitive(zero, 0, 0, 0, 0, 2, 1).pack() == 0x2 << 95 | 1 << 97
    assert Primitive(((0, 0, 0), (0, 1, 0), (0, 0, 0)), 0, 0, 0, 0, 0, 0).pack() == 1 << 132
    assert Primitive(((0, 0, 0), (0, 0, 0), (0, 0, -1)), 0, 0, 0, 0, 0, 0).pack() == 0x7FFFFFFFF << 221


def test_primitive_round_trip():
    generator = random.Random(7)
    for _ in range(500):
        edges = tuple(
            (generator.randint(-(1 << 17), (1 << 17) - 1),
             generator.randint(-(1 << 17), (1 << 17) - 1),
             generator.randint(-(1 << 34), (1 << 34) - 1))
            for _ in range(3)
        )
        box = [generator.randint(0, 63) for _ in range(4)]
        primitive = Primitive(edges, *box, generator.randint(0, 3), generator.randint(0, (1 << 17) - 1))
        word = primitive.pack()
        assert word < 1 << 256
        assert Primitive.unpack(word) == primitive


def test_out_of_range_field_is_refused():
    with pytest.raises(ValueError):
        Primitive(((1 << 17, 0, 0), (0, 0, 0), (0, 0, 0)), 0, 0, 0, 0, 0, 0).pack()
    with pytest.raises(ValueError):
        Record(0, 1 << 14, 0, 0, 0).pack()


# table loader

def test_prefix_sums_and_rewrite_of_last_index():
    loader = Loader()
    writes = [(0, 10), (1, 20), (1, 5), (2, 7), (2, 7), (3, 1), (4, 255)]
    for tile, code in writes:
        assert loader.write(COLUMN, table_word(1, tile, code))

    assert [loader.entry(COLUMN, 1, tile) for tile in range(5)] == [(10, 0), (5, 10), (7, 15), (1, 22), (255, 23)]
    assert loader.readback[COLUMN] == 23 << 18 | 1 << 16 | 4 << 8 | 255
    assert loader.entry(ROW, 1, 1) == (0, 0)
    assert loader.entry(COLUMN, 0, 1) == (0, 0)
    assert not loader.order_error


def test_ignored_writes_set_order_error():
    loader = Loader()
    load(loader, COLUMN, 2, [10, 20, 30, 40])
    before = [loader.entry(COLUMN, 2, tile) for tile in range(64)]

    assert not loader.write(COLUMN, table_word(2, 5, 99))
    assert loader.order_error
    assert not loader.write(COLUMN, table_word(2, 1, 99))
    assert not loader.write(ROW, table_word(2, 1, 99))
    assert [loader.entry(COLUMN, 2, tile) for tile in range(64)] == before
    assert loader.entry(ROW, 2, 1) == (0, 0)
    assert loader.readback[COLUMN] == 60 << 18 | 2 << 16 | 3 << 8 | 40

    loader.write_status(1)
    assert loader.order_error
    loader.write_status(2)
    assert not loader.order_error

    # the last index survives an ignored write
    assert loader.write(COLUMN, table_word(2, 4, 50))
    assert loader.entry(COLUMN, 2, 4) == (50, 100)


def test_restart_at_index_zero_keeps_later_entries():
    loader = Loader()
    load(loader, ROW, 3, [10, 20, 30, 40])
    assert loader.write(ROW, table_word(3, 0, 3))
    assert loader.write(ROW, table_word(3, 1, 1))

    assert [loader.entry(ROW, 3, tile) for tile in range(4)] == [(3, 0), (1, 3), (30, 30), (40, 60)]
    assert not loader.write(ROW, table_word(3, 3, 0))
    assert loader.write(ROW, table_word(3, 2, 0))
    assert loader.entry(ROW, 3, 2) == (0, 4)
    assert not loader.nonzero(ROW, 3, 2)


def test_views_and_axes_keep_their_own_last_index():
    loader = Loader()
    assert loader.write(COLUMN, table_word(0, 0, 8))
    assert loader.write(ROW, table_word(0, 0, 16))
    assert loader.write(COLUMN, table_word(3, 0, 4))
    assert loader.write(COLUMN, table_word(0, 1, 8))
    assert loader.write(ROW, table_word(0, 1, 16))
    assert not loader.write(ROW, table_word(3, 1, 4))
    assert loader.entry(COLUMN, 0, 1) == (8, 8)
    assert loader.entry(ROW, 0, 1) == (16, 16)


def test_repeated_write_is_idempotent():
    once = Loader()
    twice = Loader()
    for tile, code in enumerate([32, 17, 0, 4, 255, 1]):
        once.write(COLUMN, table_word(0, tile, code))
        twice.write(COLUMN, table_word(0, tile, code))
        twice.write(COLUMN, table_word(0, tile, code))
    assert once.code == twice.code and once.offset == twice.offset
    assert not twice.order_error


def test_reset_clears_loader_and_flags():
    loader = uniform_tables(0, 32)
    loader.write(COLUMN, table_word(0, 9, 1))
    assert loader.order_error and loader.nonzero(COLUMN, 0, 5)

    loader.reset()
    assert not loader.order_error
    assert loader.readback == [0, 0]
    assert not any(loader.nonzero(axis, 0, tile) for axis in (COLUMN, ROW) for tile in range(64))
    assert not loader.write(COLUMN, table_word(0, 1, 32))
    assert loader.order_error
    assert loader.write(COLUMN, table_word(0, 0, 32))

    primitive = triangle(*corners((0, 0), (60, 0), (0, 60)), box=(0, 1, 0, 0))
    assert rrm.rasterize(primitive, loader) == []


# top-left rule, one code-4 tile whose samples sit at screen 4, 12, 20 and 28

TIE_CASES = [
    ("left edge, a > 0, owns", [(12, -100), (12, 200), (300, 50)], (1, 0), 0xEEEE),
    ("top edge, a = 0 and b > 0, owns", [(-100, 12), (200, 12), (50, 300)], (0, 1), 0xFFF0),
    ("diagonal with a > 0 owns", [(-100, -100), (200, 200), (200, -100)], (2, 2), 0x8CEF),
    ("right edge, a < 0, does not own", [(20, -100), (20, 200), (-300, 50)], (2, 0), 0x3333),
    ("bottom edge, a = 0 and b < 0, does not own", [(-100, 20), (200, 20), (50, -300)], (0, 2), 0x00FF),
    ("diagonal with a < 0 does not own", [(-100, -100), (200, 200), (-100, 200)], (2, 2), 0x7310),
]


@pytest.mark.parametrize("name, points, sample, mask", TIE_CASES, ids=[case[0] for case in TIE_CASES])
def test_pixel_centre_on_edge(name, points, sample, mask):
    loader = uniform_tables(0, 4)
    primitive = triangle(*corners(*points), box=(0, 0, 0, 0))
    values = [rrm.edge_value(edge, 0, 0, 4, 4, *sample) for edge in primitive.edges]
    assert 0 in values

    assert rrm.rasterize(primitive, loader) == [Record(mask, 0, 0, 0, 0, last=True)]


# tiles and stamps

def full_cover(box, view, prim_id):
    return triangle(*corners((-100, -100), (1900, -100), (-100, 1900)), view=view, prim_id=prim_id, box=box)


def test_code_4_tile_gives_one_record():
    loader = Loader()
    load(loader, COLUMN, 2, [32, 0, 17] + [4] * 61)
    load(loader, ROW, 2, [4, 255] + [4] * 62)

    records = rrm.rasterize(full_cover((3, 3, 2, 2), 2, 777), loader)
    assert records == [Record(0xFFFF, 49, 259, 2, 777, last=True)]


def test_code_17_masks_last_stamp_column_and_row():
    loader = uniform_tables(0, 17)
    records = rrm.rasterize(full_cover((1, 1, 1, 1), 0, 5), loader)

    assert len(records) == 25
    for index, record in enumerate(records):
        su, sv = index % 5, index // 5
        assert (record.x, record.y) == (17 + 4 * su, 17 + 4 * sv)
    assert records[0].mask == 0xFFFF
    assert records[4].mask == 0x1111
    assert records[20].mask == 0x000F
    assert records[24].mask == 0x0001


def test_code_0_tiles_are_skipped():
    loader = Loader()
    load(loader, COLUMN, 3, [0, 8, 0, 4, 0] + [4] * 59)
    load(loader, ROW, 3, [4, 0] + [4] * 62)

    records = rrm.rasterize(full_cover((0, 4, 0, 1), 3, 9), loader)
    assert records == [Record(0xFFFF, 0, 0, 3, 9), Record(0xFFFF, 4, 0, 3, 9), Record(0xFFFF, 8, 0, 3, 9, last=True)]

    assert rrm.rasterize(full_cover((2, 2, 0, 1), 3, 9), loader) == []
    assert rrm.rasterize(full_cover((0, 4, 1, 1), 3, 9), loader) == []


def test_empty_box_gives_no_record():
    loader = uniform_tables(0, 32)
    assert rrm.rasterize(full_cover((5, 4, 0, 0), 0, 1), loader) == []
    assert rrm.rasterize(full_cover((0, 0, 3, 2), 0, 1), loader) == []


def test_zero_area_covers_nothing():
    loader = uniform_tables(0, 4)
    collinear = triangle(*corners((4, -100), (4, 200), (4, 50)), box=(0, 0, 0, 0))
    point = triangle(*corners((12, 12), (12, 12), (12, 12)), box=(0, 0, 0, 0))
    assert rrm.rasterize(collinear, loader) == [Record(0, 0, 0, 0, 0, last=True)]
    assert rrm.rasterize(point, loader) == [Record(0, 0, 0, 0, 0, last=True)]


def test_review_r1_empty_stamps_give_records():
    loader = uniform_tables(0, 32)
    primitive = triangle(*corners((48, 40), (56, 56), (40, 56)), prim_id=3)
    assert (primitive.tx0, primitive.tx1, primitive.ty0, primitive.ty1) == (1, 1, 1, 1)

    records = rrm.rasterize(primitive, loader)
    assert len(records) == 64
    for index, record in enumerate(records):
        assert (record.x, record.y) == (32 + 4 * (index % 8), 32 + 4 * (index // 8))
    assert all(record.mask == 0 for record in records[:19])
    assert records[19].mask == 0xC880


# scaling identity

def test_edge_value_is_scaled_edge_function():
    generator = random.Random(11)
    for _ in range(3000):
        a = generator.randint(-(1 << 17) + 1, (1 << 17) - 1)
        b = generator.randint(-(1 << 17) + 1, (1 << 17) - 1)
        c = generator.randint(-(1 << 33), 1 << 33)
        kx = generator.randint(1, 255)
        ky = generator.randint(1, 255)
        ox = 32 * generator.randint(0, 63)
        oy = 32 * generator.randint(0, 63)
        u = generator.randrange(kx)
        v = generator.randrange(ky)

        x = ox + Fraction(2 * u + 1, 2) * Fraction(32, kx)
        y = oy + Fraction(2 * v + 1, 2) * Fraction(32, ky)
        exact = Fraction(a, 16) * x + Fraction(b, 16) * y + Fraction(c, 256)
        assert rrm.edge_value((a, b, c), ox, oy, kx, ky, u, v) == 256 * kx * ky * exact


# generated cases

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == make_cases.HEADER.strip()
    return [int(line, 16) for line in lines[1:]]


@pytest.mark.parametrize("name", make_cases.CASES)
def test_case_files_replay_through_the_model(name):
    folder = ROOT / "tests" / "cases" / name
    counts = read_hex(folder / "counts.hex")
    tables = read_hex(folder / "tables.hex")
    primitives = read_hex(folder / "prims.hex")
    records = read_hex(folder / "records.hex")
    assert counts == [len(tables), len(primitives), len(records)]

    loader = Loader()
    for word in tables:
        assert word >> 18 in (0, 4)
        loader.write(word >> 20, word & 0x3FFFF)
    replayed = [record.pack() for word in primitives for record in rrm.rasterize(Primitive.unpack(word), loader)]
    assert replayed == records


def test_case_files_are_current(tmp_path):
    make_cases.write_cases(tmp_path)
    for name in make_cases.CASES:
        for file in ("counts.hex", "tables.hex", "prims.hex", "records.hex"):
            generated = (tmp_path / name / file).read_bytes()
            assert (ROOT / "tests" / "cases" / name / file).read_bytes() == generated, f"{name}/{file}"


# LAST, bit 63, on the final record of a primitive (release 1.2 on, the default)

def lasts(records):
    return [index for index, record in enumerate(records) if record.last]


def test_last_bit_position():
    record = Record(mask=0x8001, x=1, y=2, view=3, prim_id=0x1FFFF, last=True)
    assert record.pack() == 0xFFFFF00080018001
    assert Record.unpack(0xFFFFF00080018001, last=True) == record
    assert Record.unpack(0x7FFFF00080018001, last=True).last is False
    assert Record.unpack(0xFFFFF00080018001) == record
    with pytest.raises(ValueError):
        Record.unpack(0xFFFFF00080018001, last=False)


def test_last_on_single_stamp_primitive():
    loader = uniform_tables(1, 4)
    records = rrm.rasterize(full_cover((5, 5, 7, 7), 1, 42), loader, last=True)
    assert records == [Record(0xFFFF, 20, 28, 1, 42, last=True)]
    assert records[0].pack() >> 63 == 1


def test_last_on_back_to_back_single_stamp_primitives():
    case = make_cases.Case(seed=0, first_id=100, last=True)
    case.load([(axis, table_word(0, tile, 4)) for axis in (COLUMN, ROW) for tile in range(64)])
    for tile in range(6):
        assert case.add(*corners((32 * tile + 2, 2), (32 * tile + 30, 2), (32 * tile + 2, 30)), 0)

    assert len(case.records) == 6
    assert all(record.last for record in case.records)
    assert [record.prim_id for record in case.records] == list(range(100, 106))


def test_last_only_in_final_tile_of_several():
    loader = uniform_tables(0, 17)
    records = rrm.rasterize(full_cover((1, 2, 1, 2), 0, 5), loader, last=True)
    assert len(records) == 100
    assert lasts(records) == [99]
    assert (records[99].x, records[99].y) == (34 + 16, 34 + 16)
    assert not records[24].last


def test_last_in_earlier_tile_when_box_ends_in_code_0():
    loader = Loader()
    load(loader, COLUMN, 2, [8, 8, 0, 0] + [4] * 60)
    load(loader, ROW, 2, [8, 8, 0] + [4] * 61)

    # the last tile visited is column 1 of row 1, and its last stamp is (1, 1)
    records = rrm.rasterize(full_cover((0, 3, 0, 2), 2, 6), loader, last=True)
    assert len(records) == 16
    assert lasts(records) == [15]
    assert (records[15].x, records[15].y) == (12, 12)

    # code-0 columns at the end of the box only, then code-0 rows only
    records = rrm.rasterize(full_cover((0, 3, 1, 1), 2, 6), loader, last=True)
    assert lasts(records) == [7] and (records[7].x, records[7].y) == (12, 12)
    records = rrm.rasterize(full_cover((1, 1, 0, 2), 2, 6), loader, last=True)
    assert lasts(records) == [7] and (records[7].x, records[7].y) == (12, 12)


def test_code_0_primitive_gives_no_last():
    case = make_cases.Case(seed=0, first_id=7, last=True)
    case.load([(COLUMN, table_word(3, tile, code)) for tile, code in enumerate([0, 0, 8] + [4] * 61)])
    case.load([(ROW, table_word(3, tile, code)) for tile, code in enumerate([0, 4] + [4] * 62)])

    assert case.add((0, 0), (rrm.VERTEX_MAX, 0), (0, rrm.VERTEX_MAX), 3, (0, 1, 0, 1))
    assert case.add((0, 0), (rrm.VERTEX_MAX, 0), (0, rrm.VERTEX_MAX), 3, (5, 4, 1, 1))
    assert case.records == []
    assert case.add((0, 0), (rrm.VERTEX_MAX, 0), (0, rrm.VERTEX_MAX), 3, (1, 2, 0, 1))

    assert len(case.primitives) == 3
    assert [record.prim_id for record in case.records] == [9, 9]
    assert lasts(case.records) == [1]
    assert (case.records[1].x, case.records[1].y) == (4, 0)


def test_flag_off_leaves_bit_63_clear():
    loader = Loader()
    load(loader, COLUMN, 0, [4, 17, 0, 255] + [8] * 60)
    load(loader, ROW, 0, [4, 0, 17] + [8] * 61)
    for box in ((0, 0, 0, 0), (0, 3, 0, 2), (1, 2, 2, 2), (2, 2, 1, 1)):
        primitive = full_cover(box, 0, 1)
        records = rrm.rasterize(primitive, loader, last=False)
        assert not any(record.last for record in records)
        assert all(record.pack() >> 63 == 0 for record in records)
        assert [replace(record, last=False) for record in rrm.rasterize(primitive, loader)] == records


def test_case_files_with_last_mark_each_final_record(tmp_path):
    make_cases.write_cases(tmp_path, last=True)
    for name in make_cases.CASES:
        tables = read_hex(tmp_path / name / "tables.hex")
        primitives = read_hex(tmp_path / name / "prims.hex")
        records = read_hex(tmp_path / name / "records.hex")
        assert read_hex(ROOT / "tests" / "cases" / name / "prims.hex") == primitives

        loader = Loader()
        for word in tables:
            loader.write(word >> 20, word & 0x3FFFF)
        wanted = []
        for word in primitives:
            plain = [record.pack() for record in rrm.rasterize(Primitive.unpack(word), loader, last=False)]
            if plain:
                plain[-1] |= 1 << 63
            wanted += plain
        assert records == wanted, name
        assert read_hex(ROOT / "tests" / "cases" / name / "records.hex") == records


# SKIP_EMPTY, CTRL bit 1 (release 2.0.1): empty records dropped but each primitive's first and last

RELEASE_2_0_CASES = ("extreme", "random", "fullrate", "single")


def replay(folder, skip_empty=False):
    loader = Loader()
    for word in read_hex(folder / "tables.hex"):
        loader.write(word >> 20, word & 0x3FFFF)
    return [rrm.rasterize(Primitive.unpack(word), loader, skip_empty=skip_empty)
            for word in read_hex(folder / "prims.hex")]


def test_skip_worked_example_of_the_specification():
    loader = uniform_tables(0, 8)
    primitive = triangle(*corners((16, 4), (64, 4), (16, 8)), prim_id=9, box=(0, 0, 0, 0))

    formed = rrm.rasterize(primitive, loader)
    assert [(record.mask, record.x, record.y, record.last) for record in formed] == [
        (0, 0, 0, False), (0x0F0, 4, 0, False), (0, 0, 4, False), (0, 4, 4, True)]
    assert rrm.rasterize(primitive, loader, skip_empty=True) == [formed[0], formed[1], formed[3]]


def test_skip_all_empty_single_stamp_sends_its_one_record():
    loader = uniform_tables(1, 4)
    primitive = triangle(*corners((165, 165), (171, 165), (165, 171)), view=1, prim_id=4)
    assert rrm.rasterize(primitive, loader, skip_empty=True) == [Record(0, 20, 20, 1, 4, last=True)]


@pytest.mark.parametrize("box, stamps", [((2, 2, 2, 2), 64), ((0, 1, 0, 1), 256)])
def test_skip_all_empty_several_stamps_sends_first_and_last(box, stamps):
    loader = uniform_tables(0, 32)
    primitive = triangle(*corners((70.625, 70.625), (71.375, 70.625), (70.625, 71.375)), prim_id=8, box=box)
    formed = rrm.rasterize(primitive, loader)
    assert len(formed) == stamps and not any(record.mask for record in formed)

    sent = rrm.rasterize(primitive, loader, skip_empty=True)
    assert sent == [formed[0], formed[-1]]
    assert [record.last for record in sent] == [False, True]
    assert (sent[0].x, sent[0].y) == (32 * box[0], 32 * box[2])
    assert (sent[1].x, sent[1].y) == (32 * box[1] + 28, 32 * box[3] + 28)


def test_skip_two_stamps_drop_nothing():
    loader = Loader()
    load(loader, COLUMN, 2, [8] * 64)
    load(loader, ROW, 2, [4] * 64)
    primitive = triangle(*corners((640, 640), (650, 640), (640, 650)), view=2, box=(0, 0, 0, 0))
    formed = rrm.rasterize(primitive, loader)
    assert len(formed) == 2 and not any(record.mask for record in formed)
    assert rrm.rasterize(primitive, loader, skip_empty=True) == formed


@pytest.mark.parametrize("box", [(1, 1, 1, 1), (0, 1, 0, 1)])
def test_skip_covered_only_in_last_stamp_sends_first_and_last(box):
    loader = uniform_tables(0, 32)
    primitive = triangle(*corners((60, 60), (63.9375, 60), (60, 63.9375)), prim_id=6, box=box)
    formed = rrm.rasterize(primitive, loader)
    assert [index for index, record in enumerate(formed) if record.mask] == [len(formed) - 1]

    sent = rrm.rasterize(primitive, loader, skip_empty=True)
    assert sent == [formed[0], formed[-1]]
    assert sent[0].mask == 0 and not sent[0].last
    assert sent[1].mask != 0 and sent[1].last


def test_skip_covered_only_in_first_stamp_sends_first_and_last():
    loader = uniform_tables(0, 32)
    primitive = triangle(*corners((0, 64), (3.9375, 64), (0, 67.9375)), prim_id=2)
    formed = rrm.rasterize(primitive, loader)
    sent = rrm.rasterize(primitive, loader, skip_empty=True)
    assert sent == [formed[0], formed[-1]]
    assert sent[0].mask != 0 and sent[1].mask == 0 and sent[1].last


def test_skip_keeps_every_covered_record():
    loader = uniform_tables(0, 17)
    records = rrm.rasterize(full_cover((1, 2, 1, 2), 0, 5), loader)
    assert all(record.mask for record in records)
    assert rrm.rasterize(full_cover((1, 2, 1, 2), 0, 5), loader, skip_empty=True) == records


def test_skip_leaves_code_0_primitive_without_record():
    loader = Loader()
    load(loader, COLUMN, 3, [0, 0, 8] + [4] * 61)
    load(loader, ROW, 3, [4] * 64)
    assert rrm.rasterize(full_cover((0, 1, 0, 1), 3, 7), loader, skip_empty=True) == []


@pytest.mark.parametrize("name", RELEASE_2_0_CASES)
def test_skip_off_gives_release_2_0_records(name):
    folder = ROOT / "tests" / "cases" / name
    replayed = [record.pack() for records in replay(folder, skip_empty=False) for record in records]
    assert replayed == read_hex(folder / "records.hex")


@pytest.mark.parametrize("name", ["random", "extreme", "fullrate"])
def test_skip_sends_a_subsequence_in_order(name):
    folder = ROOT / "tests" / "cases" / name
    formed_by_primitive = replay(folder)
    sent_by_primitive = replay(folder, skip_empty=True)
    dropped = 0
    for formed, sent in zip(formed_by_primitive, sent_by_primitive):
        kept = iter(formed)
        assert all(record in kept for record in sent)
        assert all(record in sent for record in formed if record.mask)
        if formed:
            assert sent[0] == formed[0] and sent[-1] == formed[-1]
            assert [record.last for record in sent].count(True) == 1
        dropped += len(formed) - len(sent)
    assert dropped > 0


def test_skip_case_files_replay_and_count_records_sent():
    for name in make_cases.SKIP_CASES:
        twin = ROOT / "tests" / "cases" / (name + make_cases.SKIP_SUFFIX)
        plain = ROOT / "tests" / "cases" / name
        assert read_hex(twin / "tables.hex") == read_hex(plain / "tables.hex")
        assert read_hex(twin / "prims.hex") == read_hex(plain / "prims.hex")

        sent = [record.pack() for records in replay(twin, skip_empty=True) for record in records]
        counts = read_hex(twin / "counts.hex")
        assert read_hex(twin / "records.hex") == sent
        assert counts == [len(read_hex(twin / "tables.hex")), len(read_hex(twin / "prims.hex")), len(sent)]


def test_skip_case_files_are_current(tmp_path):
    make_cases.write_cases(tmp_path)
    for name in make_cases.SKIP_CASES:
        name += make_cases.SKIP_SUFFIX
        for file in ("counts.hex", "tables.hex", "prims.hex", "records.hex"):
            generated = (tmp_path / name / file).read_bytes()
            assert (ROOT / "tests" / "cases" / name / file).read_bytes() == generated, f"{name}/{file}"


def test_isolated_case_holds_the_latency_shapes():
    formed = replay(ROOT / "tests" / "cases" / "isolated")
    sent = replay(ROOT / "tests" / "cases" / "isolated_skip", skip_empty=True)
    shapes = [(len(records), len(kept), [index for index, record in enumerate(records) if record.mask])
              for records, kept in zip(formed, sent)]

    assert (1, 1, []) in shapes
    assert (64, 2, []) in shapes and (256, 2, []) in shapes
    assert (64, 2, [63]) in shapes and (256, 2, [255]) in shapes
    assert (25, 2, [24]) in shapes
    assert (0, 0, []) in shapes
