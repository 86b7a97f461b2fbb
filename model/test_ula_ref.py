# Tests of the reference model on small typed-in cases

import random

import pytest

from ula_ref import (
    SN_HALF,
    SN_MOD,
    TOP_ID,
    Descriptor,
    Encapsulator,
    RajangUla,
    ReorderSlice,
    hash0,
    hash1,
    header_to_int,
    ipv4_checksum,
    is_marker,
    make_desc,
    make_tunnel_entry,
    tunnel_key,
)

DATA_PDU = 0x80
ENCAP = 5 << 13


def slice_addr(index, addr):
    return ((index + 1) << 13) | addr


def packet(sn, bearer=0, handle=None, length=100, qfi=9, data=True):
    if handle is None:
        handle = 0x1000 + sn
    return make_desc(handle, length, (DATA_PDU if data else 0) | qfi, sn, bearer)


def released(unit):
    words = [w for w in unit.out if not is_marker(w)]
    unit.out.clear()
    return [Descriptor.unpack(w).sn for w in words]


def released_descs(unit):
    words = [w for w in unit.out if not is_marker(w)]
    unit.out.clear()
    return [Descriptor.unpack(w) for w in words]


@pytest.fixture
def unit():
    reorder = ReorderSlice(0)
    reorder.t_reorder = 8
    for local in range(4):
        assert reorder.setup(local)
    return reorder


def write_tunnel(block, way, row, entry):
    for i in range(4):
        assert not block.cfg_write(ENCAP | (0x010 + i), (entry >> (32 * i)) & 0xFFFFFFFF)
    assert not block.cfg_write(ENCAP | 0x014, (way << 8) | row)


def allow_qfi(block, bearer, mask):
    assert not block.cfg_write(ENCAP | 0x008, mask & 0xFFFFFFFF)
    assert not block.cfg_write(ENCAP | 0x009, mask >> 32)
    assert not block.cfg_write(ENCAP | 0x00A, bearer)


def setup_bearer(block, bearer, qfi=9, teid=0x11223344, remote=0xC0A80102):
    local = bearer & 0x7F
    index = bearer >> 7
    assert not block.cfg_write(slice_addr(index, 0x003), (1 << 8) | local)
    allow_qfi(block, bearer, 1 << qfi)
    key = tunnel_key(bearer, qfi)
    write_tunnel(block, 0, hash0(key), make_tunnel_entry(key, teid, remote, 46, 0x1234))


@pytest.fixture
def block():
    top = RajangUla()
    assert not top.cfg_write(ENCAP | 0x000, 0x0A000001)
    return top


# Reorder rules

def test_in_order_packets_leave_at_once(unit):
    """d = 0 is delivered and next advances by one."""
    for sn in range(4):
        assert unit.receive(packet(sn)) == "delivered"
    assert released(unit) == [0, 1, 2, 3]
    assert unit.bearers[0].next == 4


def test_stored_run_leaves_behind_the_gap(unit):
    """Packets ahead of a gap wait and leave in order once it closes."""
    for sn in (2, 3, 1):
        assert unit.receive(packet(sn)) == "stored"
    assert released(unit) == []
    assert unit.receive(packet(0)) == "delivered"
    assert released(unit) == [0, 1, 2, 3]
    assert unit.bearers[0].bitmap == 0


def test_stale_numbers_are_counted(unit):
    """Every distance of 2^17 or more is behind next."""
    unit.receive(packet(0))
    unit.receive(packet(1))
    assert unit.receive(packet(0)) == "stale"
    assert unit.receive(packet((2 + SN_HALF) % SN_MOD)) == "stale"
    assert unit.receive(packet((1 + SN_HALF) % SN_MOD)) == "overflow"
    assert unit.stale == 2


def test_duplicate_in_window_is_counted(unit):
    """A second copy of a stored number keeps the first copy."""
    unit.receive(packet(5, handle=0xAAA))
    assert unit.receive(packet(5, handle=0xBBB)) == "duplicate"
    assert unit.duplicate == 1
    for sn in range(5):
        unit.receive(packet(sn))
    descs = released_descs(unit)
    assert [d.sn for d in descs] == [0, 1, 2, 3, 4, 5]
    assert descs[5].handle == 0xAAA


def test_window_edge_between_store_and_forced_advance(unit):
    """d = 15 is the last slot in the window, d = 16 forces the window forward."""
    assert unit.receive(packet(15)) == "stored"
    assert unit.receive(packet(16)) == "overflow"
    assert unit.overflow == 1
    assert unit.bearers[0].next == 1


def test_forced_advance_releases_stored_run_dr6(unit):
    """DR-6: next 100 with 102 and 105 stored, then SN 120."""
    unit.bearers[0].next = 100
    unit.bearers[0].received = 100
    unit.receive(packet(102))
    unit.receive(packet(105))
    assert unit.receive(packet(120)) == "overflow"
    assert released(unit) == [102, 105]
    assert unit.bearers[0].next == 106

    # slot 9 was 105's and now stands for 121
    assert unit.receive(packet(121)) == "stored"
    assert unit.receive(packet(105)) == "stale"
    assert unit.duplicate == 0


def test_forced_advance_releases_new_packet_at_next(unit):
    """DR-15: with 1 to 15 stored, SN 16 must not stay stuck at next-to-deliver."""
    for sn in range(1, 16):
        unit.receive(packet(sn))
    assert unit.receive(packet(16)) == "overflow"
    assert released(unit) == list(range(1, 17))
    assert unit.bearers[0].bitmap == 0
    assert not unit.bearers[0].timer_running
    assert unit.receive(packet(17)) == "delivered"


def test_forced_advance_releases_before_it_stores(unit):
    """DR-15: SN 17 uses the slot of stored SN 1, which must leave with its own data."""
    unit.receive(packet(1, handle=0x111))
    assert unit.receive(packet(17, handle=0x777)) == "overflow"
    descs = released_descs(unit)
    assert [(d.sn, d.handle) for d in descs] == [(1, 0x111)]
    for sn in range(2, 17):
        unit.receive(packet(sn))
    descs = released_descs(unit)
    assert [d.sn for d in descs] == list(range(2, 18))
    assert descs[-1].handle == 0x777


def test_numbers_wrap_at_2_to_the_18(unit):
    """The window and its slots run across the wrap of the 18-bit number."""
    unit.bearers[0].next = SN_MOD - 2
    unit.bearers[0].received = SN_MOD - 2
    unit.receive(packet(1))
    unit.receive(packet(0))
    unit.receive(packet(SN_MOD - 1))
    assert released(unit) == []
    unit.receive(packet(SN_MOD - 2))
    assert released(unit) == [SN_MOD - 2, SN_MOD - 1, 0, 1]
    assert unit.bearers[0].next == 2


# Timer

def test_timer_expires_at_its_deadline_and_not_before(unit):
    """A timer started at tick n releases at tick n + T_REORDER."""
    unit.receive(packet(3))
    for _ in range(7):
        unit.tick()
    assert released(unit) == []
    unit.tick()
    assert released(unit) == [3]
    assert unit.expiry == 1
    assert not unit.bearers[0].timer_running


def test_expiry_skips_gaps_then_releases_the_run(unit):
    """Expiry releases below the reorder point, then the run from it."""
    unit.receive(packet(1))
    assert unit.bearers[0].reorder_point == 2
    unit.tick()
    for sn in (2, 3, 5):
        unit.receive(packet(sn))
    for _ in range(7):
        unit.tick()
    assert released(unit) == [1, 2, 3]
    assert unit.bearers[0].next == 4

    # restarted at tick 8 for SN 5, with the reorder point at 6
    assert unit.bearers[0].timer_running
    assert unit.bearers[0].reorder_point == 6
    for _ in range(7):
        unit.tick()
    assert released(unit) == []
    unit.tick()
    assert released(unit) == [5]
    assert unit.expiry == 2
    assert not unit.bearers[0].timer_running


def test_timer_restarts_while_window_keeps_packets_dr1(unit):
    """DR-1: 1, 3, 0, 5, 2, 7, 4, ... each even number two places late, none lost."""
    unit.t_reorder = 3
    order = [1]
    for k in range(1, 20):
        order += [2 * k + 1, 2 * k - 2]
    for sn in order:
        unit.tick()
        unit.receive(packet(sn))
    assert unit.stale == 0
    assert unit.expiry == 0
    assert released(unit) == list(range(38))


def test_timer_stops_when_the_window_empties(unit):
    """The timer runs exactly while the bitmap is non-zero."""
    unit.receive(packet(1))
    assert unit.bearers[0].timer_running
    unit.receive(packet(0))
    assert not unit.bearers[0].timer_running
    for _ in range(20):
        unit.tick()
    assert unit.expiry == 0


def test_reorder_time_of_zero_counts_as_one(unit):
    """T_REORDER = 0 is taken as 1 tick."""
    unit.t_reorder = 0
    unit.receive(packet(2))
    unit.tick()
    assert released(unit) == [2]


def test_random_mix_keeps_order_and_loses_nothing():
    """Every packet not dropped leaves once, in order, with its own data."""
    generator = random.Random(7)
    unit = ReorderSlice(0)
    unit.t_reorder = 5
    for local in range(3):
        unit.setup(local)
    arrivals = 0
    for _ in range(4000):
        if generator.random() < 0.2:
            unit.tick()
            continue
        local = generator.randrange(3)
        base = unit.bearers[local].next
        sn = (base + generator.randrange(-8, 24)) % SN_MOD
        unit.receive(packet(sn, bearer=local))
        arrivals += 1
        state = unit.bearers[local]
        assert state.timer_running == (state.bitmap != 0)
    for local in range(3):
        unit.teardown(local)

    descs = released_descs(unit)
    assert len(descs) == arrivals - unit.stale - unit.duplicate
    assert unit.expiry > 0 and unit.overflow > 0 and unit.stale > 0 and unit.duplicate > 0
    for local in range(3):
        numbers = [d.sn for d in descs if d.bearer == local]
        assert len(set(numbers)) == len(numbers)
        assert all(0 < (b - a) % SN_MOD < SN_HALF for a, b in zip(numbers, numbers[1:]))
    assert all(d.handle == 0x1000 + d.sn for d in descs)


# Setup, teardown and the active bit

def test_packets_of_inactive_bearer_are_dropped(unit):
    """DR-17: a bearer that is not set up drops and counts every packet."""
    assert unit.receive(packet(0, bearer=9)) == "inactive"
    assert unit.inactive == 1
    assert released(unit) == []


def test_setup_of_active_bearer_is_refused():
    """Setup of an active bearer is an error and changes nothing."""
    top = RajangUla()
    assert not top.cfg_write(slice_addr(0, 0x002), 40)
    assert not top.cfg_write(slice_addr(0, 0x003), (1 << 8) | 3)
    top.slices[0].receive(packet(42, bearer=3))
    assert top.cfg_write(slice_addr(0, 0x003), (1 << 8) | 3)
    state = top.slices[0].bearers[3]
    assert state.active and state.next == 40 and state.bitmap != 0


def test_teardown_releases_stored_packets_ahead_of_marker(unit):
    """DR-17: stored packets leave in order with gaps skipped, then the marker."""
    for sn in (2, 5, 6):
        unit.receive(packet(sn))
    unit.teardown(0)
    words = list(unit.out)
    assert [Descriptor.unpack(w).sn for w in words[:3]] == [2, 5, 6]
    assert is_marker(words[3]) and Descriptor.unpack(words[3]).bearer == 0
    assert not unit.bearers[0].active
    unit.out.clear()
    assert unit.receive(packet(7)) == "inactive"


def test_teardown_of_inactive_bearer_sends_only_the_marker(unit):
    """An inactive bearer's teardown releases nothing."""
    unit.teardown(20)
    assert len(unit.out) == 1 and is_marker(unit.out[0])


def test_packets_after_teardown_never_use_the_next_tunnel(block):
    """DR-17 and DR-8: packets between teardown and the next setup are dropped."""
    setup_bearer(block, 165, teid=0xAAAA0001)
    block.leg(0, packet(0, bearer=165))
    block.leg(0, packet(2, bearer=165))
    assert not block.cfg_write(slice_addr(1, 0x003), (1 << 9) | (165 & 0x7F))
    assert len(block.egress) == 2
    block.leg(1, packet(3, bearer=165))
    assert block.slices[1].inactive == 1

    # new session with a new tunnel
    key = tunnel_key(165, 9)
    write_tunnel(block, 0, hash0(key), make_tunnel_entry(key, 0xBBBB0002, 0x0A000009, 0, 1))
    assert not block.cfg_write(slice_addr(1, 0x003), (1 << 8) | (165 & 0x7F))
    block.leg(1, packet(0, bearer=165))
    teids = [int.from_bytes(h[32:36], "big") for _, h in block.egress]
    assert teids == [0xAAAA0001, 0xAAAA0001, 0xBBBB0002]


# Cases of the slice pipeline
# These fix what leaves the slice. The bench and the Murphi pipeline model
# drive the hazards themselves cycle by cycle.

def test_store_meeting_a_release_keeps_every_descriptor(unit):
    """DR-14: stores of bearer 1 on the banks that bearer 0's release reads next."""
    for sn in range(1, 16):
        unit.receive(packet(sn, bearer=0))
    unit.receive(packet(0, bearer=0))
    for sn in (2, 3, 4, 5):
        unit.receive(packet(sn, bearer=1, handle=0x500 + sn))
    unit.out.clear()
    for sn in (1, 0):
        unit.receive(packet(sn, bearer=1, handle=0x500 + sn))
    descs = released_descs(unit)
    assert [(d.sn, d.handle) for d in descs] == [(sn, 0x500 + sn) for sn in range(6)]


def test_gap_closing_during_another_release_is_released(unit):
    """DR-16: bearer 1's gap closes while bearer 0 is releasing 15 packets."""
    for sn in range(1, 16):
        unit.receive(packet(sn, bearer=0))
    for sn in (1, 2, 3):
        unit.receive(packet(sn, bearer=1))
    unit.receive(packet(0, bearer=0))
    unit.receive(packet(0, bearer=1))
    descs = released_descs(unit)
    by_bearer = {b: [d.sn for d in descs if d.bearer == b] for b in (0, 1)}
    assert by_bearer == {0: list(range(16)), 1: [0, 1, 2, 3]}
    assert unit.bearers[1].bitmap == 0


def test_burst_during_release_leaves_exactly_once(unit):
    """DR-18: in-order packets of bearer 2 arrive while bearer 0 releases 15."""
    for sn in range(1, 16):
        unit.receive(packet(sn, bearer=0))
    unit.receive(packet(0, bearer=0))
    for sn in range(8):
        unit.receive(packet(sn, bearer=2))
    descs = released_descs(unit)
    assert len(descs) == 24
    assert [d.sn for d in descs if d.bearer == 0] == list(range(16))
    assert [d.sn for d in descs if d.bearer == 2] == list(range(8))


def test_swapped_pairs_interleaved_with_in_order_dr2(unit):
    """DR-2: A1 B0 A0 B1 A3 B2 A2 B3 gives each bearer its order."""
    for bearer, sn in ((0, 1), (1, 0), (0, 0), (1, 1), (0, 3), (1, 2), (0, 2), (1, 3)):
        unit.receive(packet(sn, bearer=bearer))
    descs = released_descs(unit)
    assert [d.sn for d in descs if d.bearer == 0] == [0, 1, 2, 3]
    assert [d.sn for d in descs if d.bearer == 1] == [0, 1, 2, 3]


# Encapsulator

def test_hash_functions():
    """H0 and H1 on keys worked by hand."""
    # key 0x2949 (bearer 165, QFI 9)
    #   H0: 0x49 ^ 0x29 = 0x60
    #   H1: key[14:7] = 0x52, key[6:0] = 1001001b reversed with a 1 below = 10010011b = 0x93
    #       0x52 ^ 0x93 = 0xC1
    assert tunnel_key(165, 9) == 0x2949
    assert hash0(0x2949) == 0x60
    assert hash1(0x2949) == 0xC1
    assert hash0(0x0000) == 0x00 and hash1(0x0000) == 0x01
    assert hash0(0x0001) == 0x01 and hash1(0x0001) == 0x81
    assert hash0(0x7FFF) == 0x80 and hash1(0x7FFF) == 0x00


def test_checksum_worked_example():
    """IPv4 header checksum with an end-around carry."""
    # DSCP 46, P = 100, TTL 64, 10.0.0.1 to 192.168.1.2
    #   4500+B8 = 45B8, 0090, 0000, 4000, 4011, 0000, 0A00, 0001, C0A8, 0102
    #   45B8 + 0090 + 4000 + 4011 = C659
    #   C659 + 0A00 + 0001 = D05A
    #   D05A + C0A8 + 0102 = 1_9204, folded 9204 + 1 = 9205
    #   checksum ~9205 = 6DFA
    words = bytes([0x45, 0xB8, 0x00, 0x90, 0x00, 0x00, 0x40, 0x00, 0x40, 0x11,
                   0x00, 0x00, 0x0A, 0x00, 0x00, 0x01, 0xC0, 0xA8, 0x01, 0x02])
    assert ipv4_checksum(words) == 0x6DFA


def test_header_of_a_forwarded_packet(block):
    """Every field of the 44 octets for length 101 (P = 100)."""
    setup_bearer(block, 165)
    block.leg(2, packet(0, bearer=165, handle=0xFF_FFFF_FFFF, length=101))
    desc, header = block.egress[0]
    out = Descriptor.unpack(desc)
    assert (out.handle, out.length, out.sn, out.bearer, out.reserved) == (0, 100, 0, 165, 0)
    assert out.sdap == DATA_PDU | 9
    assert header.hex() == (
        "45b80090" "00004000" "4011" "6dfa" "0a000001" "c0a80102"
        "1234" "0868" "007c" "0000"
        "34ff" "006c" "11223344" "0000" "00" "85"
        "01" "10" "09" "00"
    )
    assert header_to_int(header) >> 344 == 0x45


def test_drop_checks_in_order(block):
    """A packet failing several checks counts in the first only."""
    setup_bearer(block, 165)
    block.leg(0, packet(0, bearer=165, length=0, data=False, qfi=3))
    block.leg(0, packet(1, bearer=165, length=0, qfi=3))
    block.leg(0, packet(2, bearer=165, qfi=3))
    allow_qfi(block, 165, (1 << 9) | (1 << 4))
    block.leg(0, packet(3, bearer=165, qfi=4))
    encap = block.encap
    assert (encap.drop_control, encap.drop_length, encap.drop_qfi, encap.drop_tunnel) == (1, 1, 1, 1)
    assert block.egress == []


@pytest.mark.parametrize("length, forwarded", [
    (0, False), (1, False), (2, True), (65492, True), (65493, False)])
def test_length_limits_dr9(block, length, forwarded):
    """DR-9: no payload or an IPv4 total length past 65,535 is dropped."""
    setup_bearer(block, 7)
    block.leg(0, packet(0, bearer=7, length=length))
    assert (len(block.egress) == 1) == forwarded
    assert block.encap.drop_length == (0 if forwarded else 1)
    if forwarded:
        total = int.from_bytes(block.egress[0][1][2:4], "big")
        assert total == 44 + length - 1


def test_way_zero_wins_and_way_one_is_searched(block):
    """Both ways match: way 0 is used. Way 0 empty: way 1 is found at H1."""
    setup_bearer(block, 300, teid=0x00000001)
    key = tunnel_key(300, 9)
    write_tunnel(block, 1, hash1(key), make_tunnel_entry(key, 0x00000002, 1, 0, 1))
    block.leg(0, packet(0, bearer=300))
    write_tunnel(block, 0, hash0(key), 0)
    block.leg(0, packet(1, bearer=300))
    teids = [int.from_bytes(h[32:36], "big") for _, h in block.egress]
    assert teids == [1, 2]


def test_entry_with_other_key_is_a_miss(block):
    """A valid entry at the right row with another key does not match."""
    setup_bearer(block, 300)
    key = tunnel_key(300, 9)
    write_tunnel(block, 0, hash0(key), make_tunnel_entry(key ^ 0x100, 5, 1, 0, 1))
    block.leg(0, packet(0, bearer=300))
    assert block.encap.drop_tunnel == 1


def test_counters_wrap():
    """Packets wrap at 2^24 and octets at 2^40."""
    encap = Encapsulator()
    encap.qos[1] = 1 << 9
    key = tunnel_key(1, 9)
    encap.tunnels[0][hash0(key)] = make_tunnel_entry(key, 1, 1, 0, 1)
    encap.packets[1] = (1 << 24) - 1
    encap.octets[1] = (1 << 40) - 50
    encap.process(packet(0, bearer=1, length=101))
    assert encap.packets[1] == 0
    assert encap.octets[1] == 50


def test_counter_high_word_is_held_from_last_low_read(block):
    """The high word returns the half held by the last low read of any bearer."""
    block.encap.packets[3] = 5
    block.encap.octets[3] = 0x12_3456_789A
    block.encap.octets[4] = 0xFF_0000_0000
    assert block.cfg_read(ENCAP | (0x400 + 6)) == (False, (0x3456789A << 24 | 5) & 0xFFFFFFFF)
    high = (0x12_3456_789A << 24) >> 32
    assert block.cfg_read(ENCAP | (0x401 + 8)) == (False, high)
    block.reset()
    assert block.cfg_read(ENCAP | (0x401 + 2)) == (False, high)


# Register port

def test_units_six_and_seven_are_errors(block):
    """cfg_addr[15:13] of 6 or 7 maps to nothing."""
    assert block.cfg_read(6 << 13) == (True, 0)
    assert block.cfg_write(7 << 13, 1)


@pytest.mark.parametrize("addr", [0x003, 0x007, 0x00D, 0x1FFF,
                                  slice_addr(0, 0x004), slice_addr(3, 0x00D),
                                  ENCAP | 0x006, ENCAP | 0x015, ENCAP | 0x3FF, ENCAP | 0x800])
def test_unmapped_addresses_are_errors(block, addr):
    """Addresses without a register give an error both ways."""
    assert block.cfg_read(addr) == (True, 0)
    assert block.cfg_write(addr, 1)


@pytest.mark.parametrize("addr", [0x000, 0x001, 0x008, 0x00C, slice_addr(2, 0x008),
                                  ENCAP | 0x002, ENCAP | 0x400])
def test_write_to_read_only_is_refused(block, addr):
    """A write to a read-only register is an error and changes nothing."""
    before = block.cfg_read(addr)
    assert block.cfg_write(addr, 0x5A5A5A5A)
    assert block.cfg_read(addr) == before


@pytest.mark.parametrize("addr", [slice_addr(1, 0x003), ENCAP | 0x00A, ENCAP | 0x014])
def test_write_only_reads_zero(block, addr):
    """A read of a write-only register returns 0 without error."""
    assert block.cfg_read(addr) == (False, 0)


@pytest.mark.parametrize("data", [0x005, (3 << 8) | 5])
def test_command_needs_exactly_one_of_setup_and_teardown(block, data):
    """COMMAND with both or neither of bits 8 and 9 is refused."""
    assert block.cfg_write(slice_addr(0, 0x003), data)
    assert not block.slices[0].bearers[5].active
    assert block.slices[0].out == []


def test_reset_values(block):
    """Register values after reset."""
    block.reset()
    assert block.cfg_read(0x000) == (False, TOP_ID)
    assert block.cfg_read(0x001) == (False, 1)
    assert block.cfg_read(slice_addr(0, 0x000)) == (False, 0x0100)
    assert block.cfg_read(slice_addr(0, 0x001)) == (False, 0)
    assert block.cfg_read(ENCAP | 0x001) == (False, 64)
    assert block.cfg_read(ENCAP | 0x000) == (False, 0)
    assert not any(s.bearers[b].active for s in block.slices for b in range(128))


def test_narrow_fields_keep_their_bits(block):
    """RW registers keep only their defined bits."""
    assert not block.cfg_write(slice_addr(0, 0x002), 0xFFFFFFFF)
    assert block.cfg_read(slice_addr(0, 0x002)) == (False, 0x3FFFF)
    assert not block.cfg_write(ENCAP | 0x001, 0x1FF)
    assert block.cfg_read(ENCAP | 0x001) == (False, 0xFF)


def test_reorder_time_ignores_bit_15(block):
    """T_REORDER 0x80C8 reads back as 0xC8 and times 200 ticks."""
    assert not block.cfg_write(slice_addr(0, 0x000), 0x80C8)
    assert block.cfg_read(slice_addr(0, 0x000)) == (False, 0xC8)
    reorder = block.slices[0]
    assert reorder.setup(0)
    reorder.receive(packet(1))
    for _ in range(199):
        reorder.tick()
    assert released(reorder) == []
    reorder.tick()
    assert released(reorder) == [1]


def test_top_packet_counters(block):
    """Leg counters count accepted descriptors, egress counts forwarded packets."""
    setup_bearer(block, 0)
    block.leg(3, packet(0, bearer=0))
    block.leg(3, packet(0, bearer=0))
    block.leg(1, packet(1, bearer=0, data=False))
    assert block.cfg_read(0x00B) == (False, 2)
    assert block.cfg_read(0x009) == (False, 1)
    assert block.cfg_read(0x00C) == (False, 1)


def test_reserved_bits_are_ignored_on_input(block):
    """Bits 95:91 of a leg descriptor, the marker bit included, are cleared."""
    setup_bearer(block, 0)
    block.leg(0, packet(0, bearer=0) | (0x1F << 91))
    assert len(block.egress) == 1
    assert Descriptor.unpack(block.egress[0][0]).reserved == 0
