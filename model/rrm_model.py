"""Bit-exact reference model of the rrm rate-map warper."""

from dataclasses import dataclass, replace

VIEWS = 4
TILES = 64
COLUMN = 0
ROW = 1

VERTEX_MIN = -(1 << 16)
VERTEX_MAX = (1 << 16) - 1


def put_field(word, value, lsb, width, signed=False):
    low = -(1 << (width - 1)) if signed else 0
    high = (1 << (width - 1)) if signed else (1 << width)
    if not low <= value < high:
        raise ValueError(f"{value} does not fit {width} bits")
    return word | (value & ((1 << width) - 1)) << lsb


def get_field(word, lsb, width, signed=False):
    value = (word >> lsb) & ((1 << width) - 1)
    if signed and value >> (width - 1):
        value -= 1 << width
    return value


class Loader:
    """Column and row tables with the loader's last index per view and axis."""

    def __init__(self):
        self.reset()

    def reset(self):
        # The SRAMs keep their words through a core reset, but every tile
        # reads as code 0 until it is written again, which is all the walker sees.
        self.code = [[[0] * TILES for _ in range(VIEWS)] for _ in (COLUMN, ROW)]
        self.offset = [[[0] * TILES for _ in range(VIEWS)] for _ in (COLUMN, ROW)]
        self.last = [[None] * VIEWS for _ in (COLUMN, ROW)]
        self.order_error = False
        self.readback = [0, 0]

    def write(self, axis, data):
        code = get_field(data, 0, 8)
        tile = get_field(data, 8, 6)
        view = get_field(data, 16, 2)
        last = self.last[axis][view]
        codes = self.code[axis][view]
        offsets = self.offset[axis][view]

        if tile == 0:
            offset = 0
        elif last is not None and tile == last + 1:
            offset = offsets[last] + codes[last]
        elif last is not None and tile == last:
            offset = offsets[last]
        else:
            self.order_error = True
            return False

        codes[tile] = code
        offsets[tile] = offset
        self.last[axis][view] = tile
        self.readback[axis] = offset << 18 | view << 16 | tile << 8 | code
        return True

    def write_status(self, data):
        if data & 2:
            self.order_error = False

    def entry(self, axis, view, tile):
        return self.code[axis][view][tile], self.offset[axis][view][tile]

    def nonzero(self, axis, view, tile):
        return self.code[axis][view][tile] != 0


# lsb of a, b and c for each edge
EDGE_LSBS = ((0, 18, 36), (114, 132, 150), (185, 203, 221))
EDGE_WIDTHS = (18, 18, 35)

# walker fields: name, lsb, width
WALKER_FIELDS = (
    ("tx0", 71, 6),
    ("tx1", 77, 6),
    ("ty0", 83, 6),
    ("ty1", 89, 6),
    ("view", 95, 2),
    ("prim_id", 97, 17),
)


@dataclass(frozen=True)
class Primitive:
    edges: tuple
    tx0: int
    tx1: int
    ty0: int
    ty1: int
    view: int
    prim_id: int

    def pack(self):
        word = 0
        for edge, lsbs in zip(self.edges, EDGE_LSBS):
            for value, lsb, width in zip(edge, lsbs, EDGE_WIDTHS):
                word = put_field(word, value, lsb, width, signed=True)
        for name, lsb, width in WALKER_FIELDS:
            word = put_field(word, getattr(self, name), lsb, width)
        return word

    @classmethod
    def unpack(cls, word):
        edges = tuple(
            tuple(get_field(word, lsb, width, signed=True) for lsb, width in zip(lsbs, EDGE_WIDTHS))
            for lsbs in EDGE_LSBS
        )
        walker = {name: get_field(word, lsb, width) for name, lsb, width in WALKER_FIELDS}
        return cls(edges, **walker)


@dataclass(frozen=True)
class Record:
    mask: int
    x: int
    y: int
    view: int
    prim_id: int
    last: bool = False

    def pack(self):
        word = put_field(0, self.mask, 0, 16)
        word = put_field(word, self.x, 16, 14)
        word = put_field(word, self.y, 30, 14)
        word = put_field(word, self.view, 44, 2)
        word = put_field(word, self.prim_id, 46, 17)
        return put_field(word, int(self.last), 63, 1)

    @classmethod
    def unpack(cls, word, last=True):
        if word >> 63 and not last:
            raise ValueError("bit 63 of a record is set")
        return cls(
            get_field(word, 0, 16),
            get_field(word, 16, 14),
            get_field(word, 30, 14),
            get_field(word, 44, 2),
            get_field(word, 46, 17),
            bool(get_field(word, 63, 1)),
        )


def owns_boundary(edge):
    a, b, _ = edge
    return a > 0 or (a == 0 and b > 0)


def edge_value(edge, ox, oy, kx, ky, u, v):
    """E_int, which is 256 kx ky times the edge function at the pixel centre."""
    a, b, c = edge
    t = 16 * a * ox + 16 * b * oy + c
    value = t * kx * ky + 256 * (2 * u + 1) * a * ky + 256 * (2 * v + 1) * b * kx
    assert -(1 << 35) <= t < 1 << 35 and -(1 << 52) <= value < 1 << 52
    return value


def covered(primitive, ox, oy, kx, ky, u, v):
    if u >= kx or v >= ky:
        return False
    for edge in primitive.edges:
        value = edge_value(edge, ox, oy, kx, ky, u, v)
        if value < 0 or (value == 0 and not owns_boundary(edge)):
            return False
    return True


def drop_empty(records):
    """Records of one primitive that are sent with SKIP_EMPTY set."""
    final = len(records) - 1
    return [record for index, record in enumerate(records) if record.mask or index in (0, final)]


def rasterize(primitive, loader, last=True, skip_empty=False):
    """Records of a primitive, with LAST on its final one unless last is cleared (release 1.1's records).

    With skip_empty, only those sent while CTRL.SKIP_EMPTY is set (release 2.0.1).
    """
    records = []
    view = primitive.view
    for ty in range(primitive.ty0, primitive.ty1 + 1):
        ky, py = loader.entry(ROW, view, ty)
        for tx in range(primitive.tx0, primitive.tx1 + 1):
            kx, px = loader.entry(COLUMN, view, tx)
            if kx == 0 or ky == 0:
                continue

            for sv in range((ky + 3) // 4):
                for su in range((kx + 3) // 4):
                    mask = 0
                    for j in range(4):
                        for i in range(4):
                            if covered(primitive, 32 * tx, 32 * ty, kx, ky, 4 * su + i, 4 * sv + j):
                                mask |= 1 << (4 * j + i)
                    records.append(Record(mask, px + 4 * su, py + 4 * sv, view, primitive.prim_id))

    if last and records:
        records[-1] = replace(records[-1], last=True)
    if skip_empty:
        return drop_empty(records)
    return records


# test helpers: triangles from S12.4 vertices, integers in 1/16 pixel

def vertex(x, y):
    """S12.4 vertex from a position in pixels, which must be a multiple of 1/16."""
    result = []
    for value in (x, y):
        scaled = value * 16
        if scaled != int(scaled):
            raise ValueError(f"{value} is not a multiple of 1/16")
        result.append(int(scaled))
    return tuple(result)


def edge_from(start, end):
    (x0, y0), (x1, y1) = start, end
    return (y0 - y1, x1 - x0, x0 * y1 - x1 * y0)


def tile_box(*vertices):
    def tile(value):
        return min(max(value // 512, 0), TILES - 1)

    xs = [x for x, _ in vertices]
    ys = [y for _, y in vertices]
    return tile(min(xs)), tile(max(xs)), tile(min(ys)), tile(max(ys))


def triangle(v0, v1, v2, view=0, prim_id=0, box=None):
    """Primitive whose edges are positive inside, with its tile box unless one is given."""
    for x, y in (v0, v1, v2):
        if not (VERTEX_MIN <= x <= VERTEX_MAX and VERTEX_MIN <= y <= VERTEX_MAX):
            raise ValueError(f"vertex ({x}, {y}) is outside S12.4")

    area = (v1[0] - v0[0]) * (v2[1] - v0[1]) - (v1[1] - v0[1]) * (v2[0] - v0[0])
    if area < 0:
        v1, v2 = v2, v1

    edges = (edge_from(v0, v1), edge_from(v1, v2), edge_from(v2, v0))
    if box is None:
        box = tile_box(v0, v1, v2)
    return Primitive(edges, *box, view, prim_id)
