import pathlib
import random

import pytest

import gen_vectors
import mgt_model
from mgt_model import Request, Result

CASES = pathlib.Path(__file__).resolve().parent / "cases"
CMD = 0x01C
ALL_PORTS = 0xFFFF_FFFF_FFFF

# Worked example of the hash, IPv4
GROUP_VLAN = 0x123
GROUP_ADDRESS = 0xEF01_0203
GROUP_KEY = 0x8400_0000_0000_0000_0000_0000_EF01_0203
GROUP_INDEX = 0xD5
GROUP_WAY = 2

# Worked example of the hash, IPv6
IPV6_VLAN = 0x0A5
IPV6_ADDRESS = 0xFF0E_0000_0000_0000_0000_0000_0001_0203
IPV6_KEY = 0xC20E_0000_0000_0000_0000_0000_0001_0203
IPV6_INDEX = 0xED

# Ports 0 to 3 with counts 1, 2, 0, 3, EXCLUDE on ports 1 and 3, chain at bucket 0x10
GROUP_AGE = 0b11_00_10_01
GROUP_MODE = 0b1010
GROUP_MH = GROUP_MODE | 0x10 << 48 | 1 << 56
MROUTER = 1 << 40

SOURCE_A = 0x0A00_0001
SOURCE_B = 0x0A00_0002
SOURCE_C = 0x0A00_0003


# APB HELPERS

def write(table, address, data):
    assert table.apb_write(address, data) is False
    if address == CMD:
        table.complete_command()


def read(table, address):
    data, refused = table.apb_read(address)
    assert not refused
    return data


def write_words(table, address, value, count):
    for word in range(count):
        write(table, address + 4 * word, (value >> 32 * word) & 0xFFFF_FFFF)


def write_entry(table, way, index, key, mh, age):
    base = 0x100 + 0x40 * way
    write_words(table, base, key, 4)
    write_words(table, base + 0x10, mh, 2)
    write_words(table, base + 0x20, age, 3)
    write(table, CMD, 0x7000_0002 | way << 4 | index << 8)


def write_bucket(table, index, srcaddr, srclist):
    write_words(table, 0x200, srcaddr, 8)
    write_words(table, 0x220, srclist, 4)
    write(table, CMD, 0x5 | index << 8)


def read_entry(table, way, index):
    write(table, CMD, 0x1 | way << 4 | index << 8)
    base = 0x100 + 0x40 * way
    words = []
    for offset, count in ((0x00, 4), (0x10, 2), (0x20, 4)):
        words.append(sum(read(table, base + offset + 4 * word) << 32 * word for word in range(count)))
    return tuple(words)


def ipv4(tag, source, port=0, prune=False, vlan=GROUP_VLAN, group=GROUP_ADDRESS):
    return Request(tag, port, prune, vlan, False, group, source)


@pytest.fixture
def table():
    table = mgt_model.MulticastGroupTable()
    write_entry(table, GROUP_WAY, GROUP_INDEX, GROUP_KEY, GROUP_MH, GROUP_AGE)
    write_bucket(table, 0x10,
                 SOURCE_A | SOURCE_B << 128,
                 0b0110 | 0b1111 << 48 | 0b11 << 96)
    write(table, 0x014, MROUTER >> 32)
    return table


# KEY AND INDEX

def test_crc_check_values():
    assert mgt_model.crc8(1) == 0x07
    assert mgt_model.crc8(0) == 0x00
    assert mgt_model.crc8(1 << 1) == 0x0E
    assert mgt_model.crc8(1 << 7) == 0x89


def test_worked_hash_examples():
    assert mgt_model.make_key(GROUP_VLAN, False, GROUP_ADDRESS) == GROUP_KEY
    assert mgt_model.crc8(GROUP_KEY & ~(1 << 127)) == 0xF6
    assert mgt_model.make_index(GROUP_KEY, GROUP_VLAN) == GROUP_INDEX

    assert mgt_model.make_key(IPV6_VLAN, True, IPV6_ADDRESS) == IPV6_KEY
    assert mgt_model.crc8(IPV6_KEY & ~(1 << 127)) == 0xC8
    assert mgt_model.make_index(IPV6_KEY, IPV6_VLAN) == IPV6_INDEX


def test_ipv4_key_ignores_upper_group_bits():
    wide = GROUP_ADDRESS | 0xDEAD << 80
    assert mgt_model.make_key(GROUP_VLAN, False, wide) == GROUP_KEY


def test_key_and_index_give_back_vlan_and_group():
    rng = random.Random(7)
    for _ in range(200):
        vlan = rng.getrandbits(12)
        ipv6 = rng.random() < 0.5
        group = 0xFF << 120 | rng.getrandbits(120) if ipv6 else rng.getrandbits(32)
        key = mgt_model.make_key(vlan, ipv6, group)
        index = mgt_model.make_index(key, vlan)
        assert mgt_model.split_key(key, index) == (vlan, ipv6, group)

    assert mgt_model.split_key(GROUP_KEY, GROUP_INDEX) == (GROUP_VLAN, False, GROUP_ADDRESS)
    with pytest.raises(ValueError):
        mgt_model.split_key(GROUP_KEY, GROUP_INDEX ^ 0x80)


# MERGE AND PRUNE

def test_merge_of_member_mode_and_listed(table):
    assert table.lookup(ipv4(1, SOURCE_A)) == Result(1, MROUTER | 0b1000, 0b0011, 1)
    assert table.lookup(ipv4(2, SOURCE_B)) == Result(2, MROUTER | 0b0001, 0b0011, 1)
    assert table.lookup(ipv4(3, SOURCE_C)) == Result(3, MROUTER | 0b1010, 0b0001, 1)


def test_ipv4_request_ignores_upper_bits(table):
    request = ipv4(1, SOURCE_A | 0xBEEF << 100, group=GROUP_ADDRESS | 0xDEAD << 64)
    assert table.lookup(request) == Result(1, MROUTER | 0b1000, 0b0011, 1)


def test_prune(table):
    assert table.lookup(ipv4(1, SOURCE_A, port=3, prune=True)).mask == MROUTER
    assert table.lookup(ipv4(2, SOURCE_A, port=40, prune=True)).mask == 0b1000
    assert table.lookup(ipv4(3, SOURCE_A, port=40, prune=False)).mask == MROUTER | 0b1000
    assert table.lookup(ipv4(4, SOURCE_A, port=51, prune=True)).mask == MROUTER | 0b1000
    assert table.lookup(ipv4(5, SOURCE_A, port=63, prune=True)).mask == MROUTER | 0b1000


def test_group_miss_and_flood(table):
    assert table.lookup(ipv4(1, SOURCE_A, vlan=GROUP_VLAN ^ 1)) == Result(1, MROUTER, 0)
    assert table.lookup(ipv4(2, SOURCE_A, vlan=GROUP_VLAN ^ 0x40)) == Result(2, MROUTER, 0)

    write(table, 0x004, 0b10)
    assert table.lookup(ipv4(3, SOURCE_A, vlan=GROUP_VLAN ^ 1)) == Result(3, ALL_PORTS, 0)
    assert table.lookup(ipv4(4, SOURCE_A, port=0, prune=True, vlan=0)) == Result(4, ALL_PORTS - 1, 0)
    assert table.lookup(ipv4(5, SOURCE_A, port=48, prune=True, vlan=0)) == Result(5, ALL_PORTS, 0)


def test_ipv6_without_prefix_misses():
    table = mgt_model.MulticastGroupTable()
    write_entry(table, 0, IPV6_INDEX, IPV6_KEY, 0b1, 0b01)
    hit = Request(1, 0, False, IPV6_VLAN, True, IPV6_ADDRESS, 0)
    assert table.lookup(hit) == Result(1, 0b1, 0b0001)

    for prefix in (0x00, 0x7F, 0xFE):
        address = IPV6_ADDRESS & ((1 << 120) - 1) | prefix << 120
        miss = Request(2, 0, False, IPV6_VLAN, True, address, 0)
        assert table.lookup(miss) == Result(2, 0, 0)


def test_key_without_valid_bit_misses():
    table = mgt_model.MulticastGroupTable()
    write_entry(table, 0, GROUP_INDEX, GROUP_KEY & ~(1 << 127), 0, 0b01)
    assert table.lookup(ipv4(1, 0)) == Result(1, 0, 0)


# SOURCE WALK

def chain_table(limit, loop=False):
    """Group of the fixture with a chain 0x20, 0x21, 0x22 and SOURCE_C in slot 1 of 0x22."""
    table = mgt_model.MulticastGroupTable()
    mh = GROUP_MODE | 0x20 << 48 | 1 << 56
    write_entry(table, GROUP_WAY, GROUP_INDEX, GROUP_KEY, mh, GROUP_AGE)
    write_bucket(table, 0x20, SOURCE_A, 0b0100 | 0b01 << 96 | 1 << 106 | 0x21 << 98)
    write_bucket(table, 0x21, SOURCE_B << 128, 0b0100 << 48 | 0b10 << 96 | 1 << 106 | 0x22 << 98)
    last = 0b11 << 96 | 1 << 106 | 0x20 << 98 if loop else 0b10 << 96
    write_bucket(table, 0x22, SOURCE_C << 128, 0b0001 << 48 | last)
    write(table, 0x008, limit)
    return table


def test_walk_finds_source_at_the_limit():
    table = chain_table(3)
    assert table.lookup(ipv4(1, SOURCE_A)) == Result(1, (0b1010 ^ 0b0100) & 0b1011, 0b0011, 1)
    assert table.lookup(ipv4(2, SOURCE_B)) == Result(2, (0b1010 ^ 0b0100) & 0b1011, 0b0011, 2)
    assert table.lookup(ipv4(3, SOURCE_C)) == Result(3, (0b1010 ^ 0b0001) & 0b1011, 0b0011, 3)
    assert table.lookup(ipv4(4, 0x0A00_0004)) == Result(4, 0b1010, 0b0001, 3)


def test_walk_cut_by_limit():
    table = chain_table(2)
    assert table.lookup(ipv4(1, SOURCE_C)) == Result(1, 0b1010, 0b0101, 2)
    assert table.lookup(ipv4(2, SOURCE_B)) == Result(2, (0b1010 ^ 0b0100) & 0b1011, 0b0011, 2)


def test_walk_limit_zero_acts_as_one():
    table = chain_table(0)
    assert table.lookup(ipv4(1, SOURCE_A)).flags == 0b0011
    assert table.lookup(ipv4(2, SOURCE_B)) == Result(2, 0b1010, 0b0101, 1)


def test_looped_chain_is_cut():
    table = chain_table(7, loop=True)
    assert table.lookup(ipv4(1, 0x0A00_0009)) == Result(1, 0b1010, 0b0101, 7)
    assert read(table, 0x04C) == 6
    assert read(table, 0x050) == 1


def test_slot_priority_and_valid_bits():
    table = mgt_model.MulticastGroupTable()
    write_entry(table, GROUP_WAY, GROUP_INDEX, GROUP_KEY, 0x30 << 48 | 1 << 56, 0b01_01_01)

    # slot 0 invalid, then both slots on SOURCE_B
    write_bucket(table, 0x30, SOURCE_A | SOURCE_A << 128, 0b001 | 0b010 << 48 | 0b10 << 96 | 1 << 106 | 0x31 << 98)
    write_bucket(table, 0x31, SOURCE_B | SOURCE_B << 128, 0b100 | 0b001 << 48 | 0b11 << 96)
    assert table.lookup(ipv4(1, SOURCE_A)) == Result(1, 0b010, 0b0011, 1)
    assert table.lookup(ipv4(2, SOURCE_B)) == Result(2, 0b100, 0b0011, 2)


def test_ipv4_slot_with_upper_bits_never_matches():
    table = mgt_model.MulticastGroupTable()
    write_entry(table, GROUP_WAY, GROUP_INDEX, GROUP_KEY, 0x30 << 48 | 1 << 56, 0b01)
    write_bucket(table, 0x30, SOURCE_A | 1 << 64, 0b1 | 0b01 << 96)
    assert table.lookup(ipv4(1, SOURCE_A)) == Result(1, 0, 0b0001, 1)


# MULTIPLE HIT

def test_multiple_hit(table):
    write_entry(table, 1, GROUP_INDEX, GROUP_KEY, 0, 0b11)
    assert table.lookup(ipv4(1, SOURCE_A)) == Result(1, MROUTER, 0b1000)

    write(table, 0x004, 0b10)
    assert table.lookup(ipv4(2, SOURCE_A, port=7, prune=True)) == Result(2, ALL_PORTS & ~(1 << 7), 0b1000)
    assert read(table, 0x048) == 2
    assert read(table, 0x044) == 0


def test_other_key_in_another_way_does_not_count(table):
    write_entry(table, 0, GROUP_INDEX, GROUP_KEY ^ 1, 0, 0b11)
    assert table.lookup(ipv4(1, SOURCE_A)).flags == 0b0011


# COMMANDS

def stage_entry(table, way, key, mh, age):
    base = 0x100 + 0x40 * way
    write_words(table, base, key, 4)
    write_words(table, base + 0x10, mh, 2)
    write_words(table, base + 0x20, age, 3)


def test_entry_write_enables(table):
    command = 0x2 | GROUP_WAY << 4 | GROUP_INDEX << 8

    stage_entry(table, GROUP_WAY, 0x1234, 0b0001, 0b11 << 94)
    write(table, CMD, 0x2000_0000 | command)
    assert read_entry(table, GROUP_WAY, GROUP_INDEX) == (GROUP_KEY, 0b0001, GROUP_AGE)
    assert table.lookup(ipv4(1, SOURCE_A)) == Result(1, MROUTER | 0b0001, 0b0001)

    stage_entry(table, GROUP_WAY, 0x1234, GROUP_MH, 0b11 << 94)
    write(table, CMD, 0x4000_0000 | command)
    assert read_entry(table, GROUP_WAY, GROUP_INDEX) == (GROUP_KEY, 0b0001, 0b11 << 94)
    assert table.lookup(ipv4(2, SOURCE_A)) == Result(2, MROUTER, 0b0001)

    stage_entry(table, GROUP_WAY, 0x1234, GROUP_MH, GROUP_AGE)
    write(table, CMD, 0x1000_0000 | command)
    assert read_entry(table, GROUP_WAY, GROUP_INDEX) == (0x1234, 0b0001, 0b11 << 94)
    assert table.lookup(ipv4(3, SOURCE_A)) == Result(3, MROUTER, 0)


def test_refresh_sets_one_count(table):
    write(table, CMD, 0x0100_0003 | 47 << 16 | GROUP_WAY << 4 | GROUP_INDEX << 8)
    write(table, CMD, 0x0000_0003 | 0 << 16 | GROUP_WAY << 4 | GROUP_INDEX << 8)
    age = read_entry(table, GROUP_WAY, GROUP_INDEX)[2]
    assert age == 0b01 << 94 | 0b11_00_10_00


def test_bucket_read_and_unused_bits_read_zero(table):
    write(table, CMD, 0x4 | 0x10 << 8)
    assert read(table, 0x200) == SOURCE_A
    assert read(table, 0x210) == SOURCE_B
    assert read(table, 0x22C) == 0b11

    write(table, 0x22C, 0xFFFF_FFFF)
    assert read(table, 0x22C) == 0x7FF
    write(table, 0x114, 0xFFFF_FFFF)
    assert read(table, 0x114) == 0x01FF_FFFF
    write(table, 0x12C, 0xFFFF_FFFF)
    assert read(table, 0x12C) == 0


def test_drain_and_none_leave_the_table(table):
    before = (table.keys, table.mh, table.age, table.srcaddr, table.srclist)
    snapshot = repr(before)
    write(table, CMD, 0x6)
    write(table, CMD, 0x0)
    assert repr((table.keys, table.mh, table.age, table.srcaddr, table.srclist)) == snapshot


def test_registers_and_reset_values():
    table = mgt_model.MulticastGroupTable()
    assert read(table, 0x000) == 0x4D47_0801
    assert read(table, 0x008) == 16
    assert read(table, 0x00C) == 0x0004_0000
    assert read(table, 0x01C) == 0
    assert read(table, 0x3FC) == 0

    write(table, 0x000, 0)
    assert read(table, 0x000) == 0x4D47_0801
    write(table, 0x014, 0xFFFF_FFFF)
    assert read(table, 0x014) == 0xFFFF


# REFUSALS

def test_refusals(table):
    assert table.apb_write(0x004, 0b10, strobe=0b0111) is True
    assert read(table, 0x004) == 0

    assert table.apb_write(CMD, 0x3 | 48 << 16) is True
    assert not table.busy

    assert table.apb_write(CMD, 0x1 | GROUP_WAY << 4) is False
    assert read(table, 0x018) == 0b01
    assert table.apb_write(0x100, 0x1) is True
    assert table.apb_write(CMD, 0x0) is True
    assert table.apb_write(0x004, 0b10) is False
    table.complete_command()
    assert table.apb_write(0x100, 0x1) is False

    table.assert_core_reset()
    assert table.apb_read(0x000) == (0, True)
    assert table.apb_write(0x004, 0b10) is True
    table.release_core_reset()
    assert read(table, 0x004) == 0
    assert table.lookup(ipv4(1, SOURCE_A)) == Result(1, 0, 0)


# COUNTERS AND AGING

def test_counters(table):
    table.lookup(ipv4(1, SOURCE_A))
    table.lookup(ipv4(2, SOURCE_A, vlan=0))
    assert [read(table, 0x040 + 4 * n) for n in range(6)] == [2, 1, 0, 0, 0, 0]

    write(table, 0x040, 0x1234)
    assert read(table, 0x040) == 0
    assert read(table, 0x044) == 1

    table.counters[0x040] = 0xFFFF_FFFF
    table.lookup(ipv4(3, SOURCE_A))
    assert read(table, 0x040) == 0


def test_sweep_decrements_nonzero_counts(table):
    write(table, CMD, 0x7)
    assert read(table, 0x018) == 0b10
    table.age_tick()
    assert read(table, 0x054) == 1

    table.finish_sweep()
    assert read(table, 0x018) == 0
    assert read_entry(table, GROUP_WAY, GROUP_INDEX)[2] == 0b10_00_01_00
    assert table.lookup(ipv4(1, SOURCE_C)) == Result(1, MROUTER | 0b1010, 0b0001, 1)

    table.age_tick()
    table.finish_sweep()
    table.age_tick()
    table.finish_sweep()
    assert read_entry(table, GROUP_WAY, GROUP_INDEX)[2] == 0
    assert read(table, 0x054) == 1


# ORDERING

def test_result_order():
    walking = Result(1, 0, 0b0011, 3)
    first = Result(2, 0, 0b0001, 1)
    second = Result(3, 0, 0, 0)
    results = [walking, first, second]

    assert mgt_model.order_is_allowed(results, [1, 2, 3])
    assert mgt_model.order_is_allowed(results, [2, 1, 3])
    assert mgt_model.order_is_allowed(results, [2, 3, 1])
    assert not mgt_model.order_is_allowed(results, [3, 2, 1])
    assert not mgt_model.order_is_allowed(results, [1, 3, 2])
    assert not mgt_model.order_is_allowed(results, [2, 3])


# GENERATED VECTORS

def test_generated_files_are_current(tmp_path):
    gen_vectors.generate(tmp_path)
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == ["model_counts.memh", "model_requests.memh", "model_results.memh", "model_setup.memh"]
    for name in names:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name


def test_generated_vectors_fit_the_format():
    lines = {path.name: path.read_text().splitlines() for path in CASES.glob("model_*.memh")}
    for name, text in lines.items():
        assert text[0].startswith("// Generated by model/gen_vectors.py"), name

    setup_count, request_count = (int(line, 16) for line in lines["model_counts.memh"][1:])
    assert len(lines["model_setup.memh"]) - 1 == setup_count <= 4096
    assert len(lines["model_requests.memh"]) - 1 == request_count <= 1024
    assert len(lines["model_results.memh"]) - 1 == request_count
    assert all(len(line) == 11 for line in lines["model_setup.memh"][1:])
    assert all(len(line) == 72 for line in lines["model_requests.memh"][1:])
    assert all(len(line) == 16 for line in lines["model_results.memh"][1:])

    request_tags = [line[:3] for line in lines["model_requests.memh"][1:]]
    assert len(set(request_tags)) == request_count
    assert request_tags == [line[:3] for line in lines["model_results.memh"][1:]]

    flags = {int(line[-1], 16) for line in lines["model_results.memh"][1:]}
    assert flags == {0b0000, 0b0001, 0b0011, 0b0101, 0b1000}
