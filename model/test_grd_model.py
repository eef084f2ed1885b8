import pytest

import grd_model as m


def entry(value, slope):
    return (slope & 0xFFFF) << 16 | value & 0xFFFF


def flat_table(value=0, slope=0):
    return [entry(value, slope)] * 256


# density weighting

@pytest.mark.parametrize("data, density, expected", [
    (1000, 0x8000, 500),
    (-1000, 0x8000, -500),
    (3, 21845, 1),
    (-3, 21845, -1),
    (2097151, 65535, 2097119),
    (-2097152, 65535, -2097120),
    (-2097152, 0, 0),
])
def test_density_weight(data, density, expected):
    assert m.density_weight(data, density) == expected


# kernel weights

def test_interpolation_with_negative_slope():
    table = flat_table()
    table[64] = entry(40000, -300)
    table[193] = entry(1000, 3)
    origin, weights = m.kernel_weights(5376, 0, 0x8100, table)
    assert origin == 9
    assert weights == [1002, 39850, 39850, 1002]


def test_index_256_gives_zero():
    table = flat_table(700, 0)
    table[0] = entry(65535, 0)
    table[255] = entry(500, -2)
    _, weights = m.kernel_weights(3071, 0, 32801, table)
    assert weights[0] == 0
    _, weights = m.kernel_weights(3071, 0, 32800, table)
    assert weights[0] == 498


def test_index_256_boundary_at_6x6():
    table = flat_table(700, 0)
    table[0] = entry(65535, 0)
    # tap 0 of a 6x6 window at fraction 511 is 1535/512 away
    _, weights = m.kernel_weights(10 * 512 + 511, 1, 21860, table)
    assert weights[0] == 0
    _, weights = m.kernel_weights(10 * 512 + 511, 1, 21859, table)
    assert weights[0] == 700


def test_tap_at_half_window_is_zero():
    origin, weights = m.kernel_weights(7 * 512, 0, 0x4000, flat_table(100, 0))
    assert origin == 6
    assert weights == [100, 100, 100, 0]


def test_weight_clamps():
    _, weights = m.kernel_weights(1, 0, 0xFFFF, [entry(65535, 1000)] * 256)
    assert weights[1] == 65535
    _, weights = m.kernel_weights(1, 0, 0xFFFF, [entry(10, -1000)] * 256)
    assert weights[1] == 0


def test_unwritten_entry_is_an_error():
    with pytest.raises(ValueError):
        m.kernel_weights(5376, 0, 0x8000, [None] * 256)


# products

@pytest.mark.parametrize("wx, wy, expected", [
    (65535, 65535, 65534),
    (1, 32768, 1),
    (1, 32767, 0),
    (32768, 32768, 16384),
])
def test_product_weight(wx, wy, expected):
    assert m.product_weight(wx, wy) == expected


@pytest.mark.parametrize("weighted, wxy, pshift, expected", [
    (2097119, 65534, 0, 2147483647),
    (-2097119, 65534, 0, -2147483648),
    (-3, 1, 1, -1),
    (3, 1, 1, 2),
    (1000, 40000, 16, 610),
    (-4096, 16384, 16, -1024),
])
def test_scaled(weighted, wxy, pshift, expected):
    assert m.scaled(weighted, wxy, pshift) == expected


# spread

def test_spread_clips_negative_and_high_taps():
    tile = m.Tile(3, 0, 0, 0x8000, 16)
    word = m.pack_sample(4096, -4096, 65535, 128, 31 * 512 + 128, 3, 1)
    tile.spread(word, flat_table(0x8000, 0))
    touched = {(row, column) for row in range(32) for column in range(32) if tile.real[row][column]}
    assert touched == {(row, column) for row in (30, 31) for column in (0, 1, 2)}
    for row, column in touched:
        assert tile.real[row][column] == 1024
        assert tile.imag[row][column] == -1024


def test_sums_saturate_and_recover():
    table = flat_table(65535, 0)
    tile = m.Tile(0, 0, 0, 0x8000, 0)
    big = m.pack_sample(2097151, -2097152, 65535, 16 * 512 + 256, 16 * 512 + 256, 0, 0)
    tile.spread(big, table)
    tile.spread(big, table)
    assert tile.real[16][16] == 2147483647
    assert tile.imag[16][16] == -2147483648
    small = m.pack_sample(-1024, 1024, 65535, 16 * 512 + 256, 16 * 512 + 256, 0, 1)
    tile.spread(small, table)
    # -1024 x 65535 / 65536 rounds to -1024, then x 65534 at shift 0
    assert tile.real[16][16] == 2147483647 - 1024 * 65534
    assert tile.imag[16][16] == -2147483648 + 1024 * 65534


def test_beat_layout():
    tile = m.Tile(0, 0, 0, 0x8000, 16)
    tile.real[1][2] = 5
    tile.imag[1][2] = -1
    tile.real[1][3] = 7
    tile.imag[1][3] = -2
    assert tile.beat(17) == (0xFFFF_FFFE << 96) | (7 << 64) | (0xFFFF_FFFF << 32) | 5
    assert tile.beat(16) == 0


def test_sample_fields_round_trip():
    word = m.pack_sample(-5, 6, 0xABCD, 0x3FFF, 0x1234, 127, 1)
    assert word >> 95 == 1
    assert m.unpack_sample(word) == {"data_re": -5, "data_im": 6, "density": 0xABCD,
                                     "kx": 0x3FFF, "ky": 0x1234, "tag": 127, "last": 1}


# registers

def test_write_rules():
    engine = m.Engine()
    assert engine.read(m.KSCALE) == (0x8000, False)
    assert engine.read(m.PSHIFT) == (0x10, False)
    assert engine.write(m.KSCALE, 0x1234_5678, 0b0010)
    assert engine.read(m.KSCALE) == (0x5600, False)
    assert engine.write(m.WINDOW, 0xFFFF_FFFF)
    assert engine.read(m.WINDOW) == (1, False)
    assert not engine.write(m.STATUS, 0)
    assert not engine.write(0x014, 1)
    assert engine.read(0x800) == (0, True)
    assert engine.write(m.KERNEL + 4 * 255, 0xDEAD_BEEF)
    assert engine.read(m.KERNEL + 4 * 255) == (0, False)
    assert engine.write(m.CTRL, 1)
    assert not engine.write(m.WINDOW, 0)
    assert not engine.write(m.KERNEL, 0)
    assert engine.write(m.CTRL, 0, 0b1110)
    assert engine.run == 1
    assert not engine.write(m.CTRL, 0, idle=False)
    assert engine.write(m.CTRL, 0, idle=True)
    assert engine.run == 0


def test_tiles_keyed_by_tag_and_opening():
    table = flat_table(0x8000, 0)
    events = [("write", m.KERNEL + 4 * index, table[index], 0xF) for index in range(256)]
    events.append(("write", m.CTRL, 1, 0xF))
    events.append(("sample", m.pack_sample(100, 0, 65535, 512 * 4, 512 * 4, 9, 0)))
    events.append(("sample", m.pack_sample(100, 0, 65535, 512 * 8, 512 * 8, 2, 1)))
    events.append(("sample", m.pack_sample(100, 0, 65535, 512 * 4, 512 * 4, 9, 1)))
    events.append(("sample", m.pack_sample(-100, 0, 65535, 512 * 4, 512 * 4, 9, 1)))
    tiles = m.run(events)
    assert [(tag, order) for tag, order, _ in tiles] == [(9, 0), (2, 1), (9, 2)]
    first, _, reused = (beats for _, _, beats in tiles)
    # point (4, 4): weight product 16384, contributions 25 and -25
    assert first[4 * 16 + 2] & 0xFFFF_FFFF == 50
    assert reused[4 * 16 + 2] & 0xFFFF_FFFF == 0xFFFF_FFFF - 24
