# Rajang-ULA reference model at transaction level

from dataclasses import dataclass, field

SN_BITS = 18
SN_MOD = 1 << SN_BITS
SN_HALF = 1 << (SN_BITS - 1)
WINDOW = 16
SLICES = 4
SLICE_BEARERS = 128
BEARERS = SLICES * SLICE_BEARERS

MARK_BIT = 91
RESERVED_MASK = 0x1F << 91
LOW_MASK = (1 << 64) - 1
WORD_MASK = (1 << 32) - 1

TOP_ID = 0x554C4101
GTP_PORT = 2152
MAX_LENGTH = 65492
HEADER_OCTETS = 44

PACKET_COUNT_BITS = 24
OCTET_COUNT_BITS = 40


def sn_distance(sn, base):
    return (sn - base) % SN_MOD


# Descriptor

@dataclass
class Descriptor:
    handle: int = 0
    length: int = 0
    sdap: int = 0
    sn: int = 0
    bearer: int = 0
    reserved: int = 0

    @property
    def qfi(self):
        return self.sdap & 0x3F

    @property
    def data_pdu(self):
        return (self.sdap >> 7) & 1

    def pack(self):
        word = self.handle & ((1 << 40) - 1)
        word |= (self.length & 0xFFFF) << 40
        word |= (self.sdap & 0xFF) << 56
        word |= (self.sn % SN_MOD) << 64
        word |= (self.bearer & 0x1FF) << 82
        word |= (self.reserved & 0x1F) << 91
        return word

    @classmethod
    def unpack(cls, word):
        return cls(
            handle=word & ((1 << 40) - 1),
            length=(word >> 40) & 0xFFFF,
            sdap=(word >> 56) & 0xFF,
            sn=(word >> 64) & (SN_MOD - 1),
            bearer=(word >> 82) & 0x1FF,
            reserved=(word >> 91) & 0x1F,
        )


def make_desc(handle, length, sdap, sn, bearer):
    return Descriptor(handle, length, sdap, sn, bearer).pack()


def make_marker(bearer):
    return (1 << MARK_BIT) | ((bearer & 0x1FF) << 82)


def is_marker(word):
    return (word >> MARK_BIT) & 1 == 1


# Reorder slice

@dataclass
class BearerState:
    active: bool = False
    next: int = 0
    received: int = 0           # highest-received + 1, never behind next
    bitmap: int = 0
    slots: list = field(default_factory=lambda: [0] * WINDOW)
    timer_running: bool = False
    reorder_point: int = 0
    deadline: int = 0


class ReorderSlice:

    def __init__(self, index):
        self.index = index
        self.out = []
        self.reset()

    def reset(self):
        self.bearers = [BearerState() for _ in range(SLICE_BEARERS)]
        self.t_reorder = 0x0100
        self.prescale = 0
        self.setup_sn = 0
        self.ticks = 0
        self.stale = 0
        self.duplicate = 0
        self.overflow = 0
        self.inactive = 0
        self.expiry = 0
        self.out.clear()

    def bearer_number(self, local):
        return (self.index << 7) | local

    # emit helpers

    def _emit_slot(self, local, state):
        slot = state.next % WINDOW
        word = state.slots[slot] | (state.next << 64) | (self.bearer_number(local) << 82)
        self.out.append(word)

    def _pass_slot(self, local, state, release):
        slot = state.next % WINDOW
        if state.bitmap >> slot & 1:
            if release:
                self._emit_slot(local, state)
            state.bitmap &= ~(1 << slot)
            state.slots[slot] = 0
        state.next = (state.next + 1) % SN_MOD

    def _release_run(self, local, state):
        while state.bitmap >> (state.next % WINDOW) & 1:
            self._pass_slot(local, state, True)

    def _skip_to(self, local, state, target):
        while state.next != target:
            self._pass_slot(local, state, True)

    def _settle(self, state):
        if sn_distance(state.received, state.next) >= SN_HALF:
            state.received = state.next
        if state.timer_running and sn_distance(state.next, state.reorder_point) < SN_HALF:
            state.timer_running = False
        if not state.timer_running and state.bitmap:
            self._start_timer(state)

    def _start_timer(self, state):
        state.timer_running = True
        state.reorder_point = state.received
        state.deadline = self.ticks + max(self.t_reorder, 1)

    def _store(self, state, sn, word):
        slot = sn % WINDOW
        state.bitmap |= 1 << slot
        state.slots[slot] = word & LOW_MASK
        if sn_distance(sn + 1, state.next) > sn_distance(state.received, state.next):
            state.received = (sn + 1) % SN_MOD

    # packets

    def receive(self, word):
        desc = Descriptor.unpack(word)
        local = desc.bearer & (SLICE_BEARERS - 1)
        state = self.bearers[local]
        word &= ~RESERVED_MASK

        if not state.active:
            self.inactive = (self.inactive + 1) & WORD_MASK
            return "inactive"

        distance = sn_distance(desc.sn, state.next)
        slot = desc.sn % WINDOW

        if distance == 0:
            self.out.append(word)
            state.next = (state.next + 1) % SN_MOD
            self._release_run(local, state)
            self._settle(state)
            return "delivered"

        if distance >= SN_HALF:
            self.stale = (self.stale + 1) & WORD_MASK
            return "stale"

        if distance < WINDOW:
            if state.bitmap >> slot & 1:
                self.duplicate = (self.duplicate + 1) & WORD_MASK
                return "duplicate"
            self._store(state, desc.sn, word)
            self._settle(state)
            return "stored"

        # Release below SN-15 before the store, because the new packet's
        # slot is the slot of SN-16, which may still hold a packet.
        self.overflow = (self.overflow + 1) & WORD_MASK
        self._skip_to(local, state, (desc.sn - (WINDOW - 1)) % SN_MOD)
        self._store(state, desc.sn, word)
        self._release_run(local, state)
        self._settle(state)
        return "overflow"

    # timer

    def tick(self):
        self.ticks += 1
        for local, state in enumerate(self.bearers):
            if state.active and state.timer_running and self.ticks >= state.deadline:
                self._expire(local, state)

    def _expire(self, local, state):
        self.expiry = (self.expiry + 1) & WORD_MASK
        self._skip_to(local, state, state.reorder_point)
        self._release_run(local, state)
        state.timer_running = False
        self._settle(state)

    # commands

    def setup(self, local):
        state = self.bearers[local]
        if state.active:
            return False
        self.bearers[local] = BearerState(
            active=True, next=self.setup_sn, received=self.setup_sn
        )
        return True

    def teardown(self, local):
        state = self.bearers[local]
        if state.active:
            self._skip_to(local, state, state.received)
        self.out.append(make_marker(self.bearer_number(local)))
        self.bearers[local] = BearerState()

    # registers, returning (error, data)

    def read(self, addr):
        values = {
            0x000: self.t_reorder,
            0x001: self.prescale,
            0x002: self.setup_sn,
            0x003: 0,
            0x008: self.stale,
            0x009: self.duplicate,
            0x00A: self.overflow,
            0x00B: self.inactive,
            0x00C: self.expiry,
        }
        if addr not in values:
            return True, 0
        return False, values[addr]

    def write(self, addr, data):
        if addr == 0x000:
            self.t_reorder = data & 0x7FFF
            return False
        if addr == 0x001:
            self.prescale = data & 0xFFFF
            return False
        if addr == 0x002:
            self.setup_sn = data & (SN_MOD - 1)
            return False
        if addr == 0x003:
            return self._command(data)
        return True

    def _command(self, data):
        local = data & 0x7F
        setup = (data >> 8) & 1
        teardown = (data >> 9) & 1
        if setup == teardown:
            return True
        if setup:
            return not self.setup(local)
        self.teardown(local)
        return False


# Encapsulator

def hash0(key):
    return (key & 0xFF) ^ ((key >> 8) & 0x7F)


def hash1(key):
    reversed_low = 0
    for bit in range(7):
        reversed_low |= ((key >> bit) & 1) << (7 - bit)
    return ((key >> 7) & 0xFF) ^ reversed_low ^ 1


def tunnel_key(bearer, qfi):
    return ((bearer & 0x1FF) << 6) | (qfi & 0x3F)


def make_tunnel_entry(key, teid, remote_ip, dscp, source_port, valid=1):
    entry = (valid & 1) << 127
    entry |= (key & 0x7FFF) << 112
    entry |= (teid & WORD_MASK) << 80
    entry |= (remote_ip & WORD_MASK) << 48
    entry |= (dscp & 0x3F) << 42
    entry |= (source_port & 0xFFFF) << 26
    return entry


def ipv4_checksum(octets):
    total = 0
    for i in range(0, len(octets), 2):
        total += (octets[i] << 8) | octets[i + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def header_to_int(octets):
    return int.from_bytes(bytes(octets), "big")


class Encapsulator:

    def __init__(self):
        self.held_high = 0
        self.reset()

    def reset(self):
        self.local_ip = 0
        self.ttl = 64
        self.drop_control = 0
        self.drop_length = 0
        self.drop_qfi = 0
        self.drop_tunnel = 0
        self.qos_staging = 0
        self.tunnel_staging = [0, 0, 0, 0]
        self.qos = [0] * BEARERS
        self.tunnels = [[0] * 256, [0] * 256]
        self.packets = [0] * BEARERS
        self.octets = [0] * BEARERS

    def lookup(self, bearer, qfi):
        key = tunnel_key(bearer, qfi)
        for way, row in ((0, hash0(key)), (1, hash1(key))):
            entry = self.tunnels[way][row]
            if entry >> 127 and (entry >> 112) & 0x7FFF == key:
                return entry
        return None

    def header(self, entry, payload, qfi):
        teid = (entry >> 80) & WORD_MASK
        remote_ip = (entry >> 48) & WORD_MASK
        dscp = (entry >> 42) & 0x3F
        source_port = (entry >> 26) & 0xFFFF

        ip = bytearray(20)
        ip[0] = 0x45
        ip[1] = dscp << 2
        ip[2:4] = (44 + payload).to_bytes(2, "big")
        ip[6:8] = (0x4000).to_bytes(2, "big")
        ip[8] = self.ttl
        ip[9] = 17
        ip[12:16] = self.local_ip.to_bytes(4, "big")
        ip[16:20] = remote_ip.to_bytes(4, "big")
        ip[10:12] = ipv4_checksum(ip).to_bytes(2, "big")

        udp = bytearray(8)
        udp[0:2] = source_port.to_bytes(2, "big")
        udp[2:4] = GTP_PORT.to_bytes(2, "big")
        udp[4:6] = (24 + payload).to_bytes(2, "big")

        gtp = bytearray(12)
        gtp[0] = 0x34
        gtp[1] = 0xFF
        gtp[2:4] = (8 + payload).to_bytes(2, "big")
        gtp[4:8] = teid.to_bytes(4, "big")
        gtp[11] = 0x85

        container = bytes([0x01, 0x10, qfi & 0x3F, 0x00])
        return bytes(ip + udp + gtp + container)

    def process(self, word):
        """Return (descriptor, header octets) or None for a drop."""
        if is_marker(word):
            return word, None

        desc = Descriptor.unpack(word)

        if not desc.data_pdu:
            self.drop_control = (self.drop_control + 1) & WORD_MASK
            return None
        if desc.length < 2 or desc.length > MAX_LENGTH:
            self.drop_length = (self.drop_length + 1) & WORD_MASK
            return None
        if not (self.qos[desc.bearer] >> desc.qfi) & 1:
            self.drop_qfi = (self.drop_qfi + 1) & WORD_MASK
            return None
        entry = self.lookup(desc.bearer, desc.qfi)
        if entry is None:
            self.drop_tunnel = (self.drop_tunnel + 1) & WORD_MASK
            return None

        payload = desc.length - 1
        bearer = desc.bearer
        self.packets[bearer] = (self.packets[bearer] + 1) % (1 << PACKET_COUNT_BITS)
        self.octets[bearer] = (self.octets[bearer] + payload) % (1 << OCTET_COUNT_BITS)

        out = Descriptor(
            handle=(desc.handle + 1) % (1 << 40),
            length=payload,
            sdap=desc.sdap,
            sn=desc.sn,
            bearer=bearer,
        )
        return out.pack(), self.header(entry, payload, desc.qfi)

    def counter_word(self, bearer):
        return self.packets[bearer] | (self.octets[bearer] << PACKET_COUNT_BITS)

    # registers, returning (error, data)

    def read(self, addr):
        if 0x400 <= addr <= 0x7FF:
            bearer = (addr - 0x400) >> 1
            if addr & 1:
                return False, self.held_high
            word = self.counter_word(bearer)
            self.held_high = word >> 32
            return False, word & WORD_MASK
        values = {
            0x000: self.local_ip,
            0x001: self.ttl,
            0x002: self.drop_control,
            0x003: self.drop_length,
            0x004: self.drop_qfi,
            0x005: self.drop_tunnel,
            0x008: self.qos_staging & WORD_MASK,
            0x009: self.qos_staging >> 32,
            0x00A: 0,
            0x010: self.tunnel_staging[0],
            0x011: self.tunnel_staging[1],
            0x012: self.tunnel_staging[2],
            0x013: self.tunnel_staging[3],
            0x014: 0,
        }
        if addr not in values:
            return True, 0
        return False, values[addr]

    def write(self, addr, data):
        data &= WORD_MASK
        if addr == 0x000:
            self.local_ip = data
        elif addr == 0x001:
            self.ttl = data & 0xFF
        elif addr == 0x008:
            self.qos_staging = (self.qos_staging & ~WORD_MASK) | data
        elif addr == 0x009:
            self.qos_staging = (self.qos_staging & WORD_MASK) | (data << 32)
        elif addr == 0x00A:
            self._qos_command(data)
        elif 0x010 <= addr <= 0x013:
            self.tunnel_staging[addr - 0x010] = data
        elif addr == 0x014:
            self._tunnel_command(data)
        else:
            return True
        return False

    def _qos_command(self, data):
        bearer = data & 0x1FF
        if data >> 31:
            self.qos_staging = self.qos[bearer]
        else:
            self.qos[bearer] = self.qos_staging

    def _tunnel_command(self, data):
        row = data & 0xFF
        way = (data >> 8) & 1
        if data >> 31:
            entry = self.tunnels[way][row]
            self.tunnel_staging = [(entry >> (32 * i)) & WORD_MASK for i in range(4)]
        else:
            entry = 0
            for i in range(4):
                entry |= self.tunnel_staging[i] << (32 * i)
            self.tunnels[way][row] = entry


# Whole block

class RajangUla:

    def __init__(self):
        self.slices = [ReorderSlice(s) for s in range(SLICES)]
        self.encap = Encapsulator()
        self.egress = []
        self.reset()

    def reset(self):
        for unit in self.slices:
            unit.reset()
        self.encap.reset()
        self.egress.clear()
        self.scratch = 0
        self.leg_packets = [0, 0, 0, 0]
        self.egress_packets = 0

    def _drain(self, unit):
        for word in unit.out:
            result = self.encap.process(word)
            if result is None or is_marker(result[0]):
                continue
            self.egress.append(result)
            self.egress_packets = (self.egress_packets + 1) & WORD_MASK
        unit.out.clear()

    def leg(self, number, word):
        """Accept a descriptor on a leg and return the slice's outcome."""
        self.leg_packets[number] = (self.leg_packets[number] + 1) & WORD_MASK
        word &= ~RESERVED_MASK
        unit = self.slices[(word >> 89) & 0x3]
        outcome = unit.receive(word)
        self._drain(unit)
        return outcome

    def tick(self, ticks=1):
        for _ in range(ticks):
            for unit in self.slices:
                unit.tick()
                self._drain(unit)

    # register port, returning (error, data) for a read and error for a write

    def cfg_read(self, addr):
        unit = (addr >> 13) & 0x7
        local = addr & 0x1FFF
        if unit == 0:
            return self._top_read(local)
        if 1 <= unit <= 4:
            return self.slices[unit - 1].read(local)
        if unit == 5:
            return self.encap.read(local)
        return True, 0

    def cfg_write(self, addr, data):
        unit = (addr >> 13) & 0x7
        local = addr & 0x1FFF
        data &= WORD_MASK
        if unit == 0:
            return self._top_write(local, data)
        if 1 <= unit <= 4:
            error = self.slices[unit - 1].write(local, data)
            self._drain(self.slices[unit - 1])
            return error
        if unit == 5:
            return self.encap.write(local, data)
        return True

    def _top_read(self, addr):
        values = {
            0x000: TOP_ID,
            0x001: 1,
            0x002: self.scratch,
            0x008: self.leg_packets[0],
            0x009: self.leg_packets[1],
            0x00A: self.leg_packets[2],
            0x00B: self.leg_packets[3],
            0x00C: self.egress_packets,
        }
        if addr not in values:
            return True, 0
        return False, values[addr]

    def _top_write(self, addr, data):
        if addr == 0x002:
            self.scratch = data
            return False
        return True
