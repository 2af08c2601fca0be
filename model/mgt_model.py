import dataclasses

PORTS = 48
WAYS = 4
INDICES = 256
BUCKETS = 256
WALK_CONTEXTS = 8

PORT_MASK = (1 << PORTS) - 1
WORD_MASK = 0xFFFF_FFFF
COUNTER_WRAP = 1 << 32

# KEY AND INDEX
CRC_POLYNOMIAL = 0x07
CRC_MESSAGE_BITS = 127
KEY_VALID = 1 << 127
KEY_IPV6 = 1 << 126
IPV6_GROUP_BITS = (1 << 120) - 1
IPV6_PREFIX = 0xFF

# WORD LAYOUTS
MH_HEAD_SHIFT = 48
MH_HEAD_VALID = 1 << 56
MH_BITS = 57
AGE_BITS = 2 * PORTS
SOURCE_BITS = 128
SOURCE_MASK = (1 << SOURCE_BITS) - 1
SRCLIST_VALID_SHIFT = 96
SRCLIST_NEXT_SHIFT = 98
SRCLIST_NEXT_VALID = 1 << 106
SRCLIST_BITS = 107

# RESULT FLAGS
GROUP_HIT = 1 << 0
SOURCE_LISTED = 1 << 1
WALK_CUT = 1 << 2
MULTI_HIT = 1 << 3

# REGISTERS
ID = 0x000
CTRL = 0x004
WALK_LIMIT = 0x008
AGE_PERIOD = 0x00C
MROUTER0 = 0x010
MROUTER1 = 0x014
STATUS = 0x018
CMD = 0x01C
CNT_LOOKUPS = 0x040
CNT_HITS = 0x044
CNT_MULTI = 0x048
CNT_STEPS = 0x04C
CNT_CUTS = 0x050
CNT_OVERRUNS = 0x054
COUNTERS = (CNT_LOOKUPS, CNT_HITS, CNT_MULTI, CNT_STEPS, CNT_CUTS, CNT_OVERRUNS)

ID_VALUE = 0x4D47_0001 | WALK_CONTEXTS << 8
CTRL_AGE_EN = 1 << 0
CTRL_FLOOD = 1 << 1
STATUS_BUSY = 1 << 0
STATUS_SWEEP = 1 << 1

# STAGING REGISTERS
WAY_STAGE_BASE = 0x100
WAY_STAGE_STRIDE = 0x40
KEY_STAGE = 0x00
MH_STAGE = 0x10
AGE_STAGE = 0x20
SRCADDR_STAGE = 0x200
SRCLIST_STAGE = 0x220

WORD_WIDTHS = {"key": 128, "mh": MH_BITS, "age": AGE_BITS, "srcaddr": 256, "srclist": SRCLIST_BITS}
STAGE_NAMES = [(name, way) for name in ("key", "mh", "age") for way in range(WAYS)]
STAGE_NAMES += [("srcaddr", 0), ("srclist", 0)]

# COMMANDS
OP_NONE = 0
OP_ENTRY_READ = 1
OP_ENTRY_WRITE = 2
OP_REFRESH = 3
OP_BUCKET_READ = 4
OP_BUCKET_WRITE = 5
OP_DRAIN = 6
OP_SWEEP = 7
WE_KEY = 1 << 28
WE_MH = 1 << 29
WE_AGE = 1 << 30


def crc8(message, width=CRC_MESSAGE_BITS):
    crc = 0
    for bit in reversed(range(width)):
        feedback = ((crc >> 7) ^ (message >> bit)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= CRC_POLYNOMIAL
    return crc


def make_key(vlan, ipv6, group):
    key = KEY_VALID | ((vlan >> 6) & 0x3F) << 120
    if ipv6:
        key |= KEY_IPV6 | group & IPV6_GROUP_BITS
    else:
        key |= group & WORD_MASK
    return key


def make_index(key, vlan):
    return crc8(key & ~KEY_VALID) ^ (vlan & 0x3F)


def split_key(key, index):
    crc = crc8(key & ~KEY_VALID)
    if (crc ^ index) & 0xC0:
        raise ValueError(f"index {index:#04x} does not belong to key {key:#034x}")

    vlan = ((key >> 120) & 0x3F) << 6 | (crc ^ index) & 0x3F
    ipv6 = bool(key & KEY_IPV6)
    if ipv6:
        group = IPV6_PREFIX << 120 | key & IPV6_GROUP_BITS
    else:
        group = key & WORD_MASK
    return vlan, ipv6, group


def make_source(ipv6, source):
    if ipv6:
        return source & SOURCE_MASK
    return source & WORD_MASK


# WORD PACKING

def pack_mh(mode, head=None):
    word = mode & PORT_MASK
    if head is not None:
        word |= MH_HEAD_VALID | head << MH_HEAD_SHIFT
    return word


def pack_age(counts):
    word = 0
    for port, count in counts.items():
        word |= (count & 3) << 2 * port
    return word


def age_count(age, port):
    return (age >> 2 * port) & 3


def member_mask(age):
    mask = 0
    for port in range(PORTS):
        if age_count(age, port):
            mask |= 1 << port
    return mask


def decrement_counts(age):
    word = 0
    for port in range(PORTS):
        count = age_count(age, port)
        if count:
            count -= 1
        word |= count << 2 * port
    return word


def pack_srcaddr(source0=0, source1=0):
    return source0 & SOURCE_MASK | (source1 & SOURCE_MASK) << SOURCE_BITS


def pack_srclist(list0=0, list1=0, valid0=False, valid1=False, next_bucket=None):
    word = list0 & PORT_MASK | (list1 & PORT_MASK) << PORTS
    word |= int(valid0) << SRCLIST_VALID_SHIFT | int(valid1) << SRCLIST_VALID_SHIFT + 1
    if next_bucket is not None:
        word |= SRCLIST_NEXT_VALID | next_bucket << SRCLIST_NEXT_SHIFT
    return word


def encode_command(op, way=0, index=0, port=0, count=0, enables=0):
    return op | way << 4 | index << 8 | port << 16 | count << 24 | enables


@dataclasses.dataclass(frozen=True)
class Request:
    tag: int
    port: int
    prune: bool
    vlan: int
    ipv6: bool
    group: int
    source: int


@dataclasses.dataclass(frozen=True)
class Result:
    tag: int
    mask: int
    flags: int
    buckets_read: int = 0

    @property
    def walked(self):
        return self.buckets_read > 1


def order_is_allowed(results, tags_out):
    """Check the order in which results left the block against the ordering rule.

    results are the expected results in request order. A lookup that reads only
    its first bucket is never overtaken, so every later request must leave after
    it. A walking lookup may leave after any later request.
    """
    if sorted(result.tag for result in results) != sorted(tags_out):
        return False

    position = {tag: number for number, tag in enumerate(tags_out)}
    barrier = -1
    for result in results:
        if position[result.tag] < barrier:
            return False
        if not result.walked:
            barrier = max(barrier, position[result.tag])
    return True


class MulticastGroupTable:
    """Untimed model of the mgt block.

    A lookup sees the table as it stands when lookup() is called. A CMD write
    leaves its command pending with STATUS.BUSY set until complete_command(),
    so that the refusals of writes while busy can be exercised. Sweep steps
    happen only when sweep_step() is called.
    """

    def __init__(self):
        self.in_reset = False
        self.reset()

    # RESET

    def reset(self):
        self.ctrl = 0
        self.walk_limit = 16
        self.age_period = 0x0004_0000
        self.mrouter = 0
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.pending_command = None
        self.sweeping = False
        self.sweep_index = 0

        self.stage = dict.fromkeys(STAGE_NAMES, 0)

        self.keys = [[0] * INDICES for _ in range(WAYS)]
        self.mh = [[0] * INDICES for _ in range(WAYS)]
        self.age = [[0] * INDICES for _ in range(WAYS)]
        self.srcaddr = [0] * BUCKETS
        self.srclist = [0] * BUCKETS

    def assert_core_reset(self):
        self.in_reset = True
        self.reset()

    def release_core_reset(self):
        self.in_reset = False

    @property
    def busy(self):
        return self.pending_command is not None

    # LOOKUP

    def lookup(self, request):
        key = make_key(request.vlan, request.ipv6, request.group)
        index = make_index(key, request.vlan)
        source = make_source(request.ipv6, request.source)

        if request.ipv6 and (request.group >> 120) & 0xFF != IPV6_PREFIX:
            hits = []
        else:
            hits = [way for way in range(WAYS) if self.keys[way][index] == key]

        buckets_read = 0
        if len(hits) == 1:
            way = hits[0]
            mh = self.mh[way][index]
            member = member_mask(self.age[way][index])
            mode = mh & PORT_MASK
            listed, walk_flags, buckets_read = self.walk(mh, source)
            mask = (member & (mode ^ listed)) | self.mrouter
            flags = GROUP_HIT | walk_flags
        else:
            mask = PORT_MASK if self.ctrl & CTRL_FLOOD else self.mrouter
            flags = MULTI_HIT if hits else 0

        if request.prune and request.port < PORTS:
            mask &= ~(1 << request.port)

        self.count(CNT_LOOKUPS)
        self.count(CNT_HITS, bool(flags & GROUP_HIT))
        self.count(CNT_MULTI, bool(flags & MULTI_HIT))
        self.count(CNT_STEPS, max(buckets_read - 1, 0))
        self.count(CNT_CUTS, bool(flags & WALK_CUT))
        return Result(request.tag, mask, flags, buckets_read)

    def walk(self, mh, source):
        if not mh & MH_HEAD_VALID:
            return 0, 0, 0

        limit = max(self.walk_limit, 1)
        bucket = (mh >> MH_HEAD_SHIFT) & 0xFF
        buckets_read = 0
        while True:
            buckets_read += 1
            addresses = self.srcaddr[bucket]
            lists = self.srclist[bucket]

            for slot in range(2):
                valid = (lists >> SRCLIST_VALID_SHIFT + slot) & 1
                if valid and (addresses >> SOURCE_BITS * slot) & SOURCE_MASK == source:
                    listed = (lists >> PORTS * slot) & PORT_MASK
                    return listed, SOURCE_LISTED, buckets_read

            if not lists & SRCLIST_NEXT_VALID:
                return 0, 0, buckets_read
            if buckets_read >= limit:
                return 0, WALK_CUT, buckets_read
            bucket = (lists >> SRCLIST_NEXT_SHIFT) & 0xFF

    def run(self, requests):
        return [self.lookup(request) for request in requests]

    def count(self, counter, amount=1):
        self.counters[counter] = (self.counters[counter] + amount) % COUNTER_WRAP

    # AGING

    def age_tick(self):
        if self.sweeping:
            self.count(CNT_OVERRUNS)
        else:
            self.start_sweep()

    def start_sweep(self):
        if not self.sweeping:
            self.sweeping = True
            self.sweep_index = 0

    def sweep_step(self):
        index = self.sweep_index
        for way in range(WAYS):
            self.age[way][index] = decrement_counts(self.age[way][index])

        self.sweep_index += 1
        if self.sweep_index == INDICES:
            self.sweeping = False
            self.sweep_index = 0

    def finish_sweep(self):
        while self.sweeping:
            self.sweep_step()

    # COMMANDS

    def complete_command(self):
        if self.pending_command is None:
            return
        command = self.pending_command
        self.pending_command = None

        op = command & 7
        way = (command >> 4) & 3
        index = (command >> 8) & 0xFF
        port = (command >> 16) & 0x3F
        count = (command >> 24) & 3

        if op == OP_ENTRY_READ:
            self.stage["key", way] = self.keys[way][index]
            self.stage["mh", way] = self.mh[way][index]
            self.stage["age", way] = self.age[way][index]
        elif op == OP_ENTRY_WRITE:
            if command & WE_KEY:
                self.keys[way][index] = self.stage["key", way]
            if command & WE_MH:
                self.mh[way][index] = self.stage["mh", way]
            if command & WE_AGE:
                self.age[way][index] = self.stage["age", way]
        elif op == OP_REFRESH:
            age = self.age[way][index] & ~(3 << 2 * port)
            self.age[way][index] = age | count << 2 * port
        elif op == OP_BUCKET_READ:
            self.stage["srcaddr", 0] = self.srcaddr[index]
            self.stage["srclist", 0] = self.srclist[index]
        elif op == OP_BUCKET_WRITE:
            self.srcaddr[index] = self.stage["srcaddr", 0]
            self.srclist[index] = self.stage["srclist", 0]
        elif op == OP_SWEEP:
            self.start_sweep()

    # APB

    def staging_register(self, address):
        """Return (name, way, word) for a staging register address, else None."""
        if SRCADDR_STAGE <= address < SRCADDR_STAGE + 32:
            return "srcaddr", 0, (address - SRCADDR_STAGE) // 4
        if SRCLIST_STAGE <= address < SRCLIST_STAGE + 16:
            return "srclist", 0, (address - SRCLIST_STAGE) // 4
        if not WAY_STAGE_BASE <= address < WAY_STAGE_BASE + WAYS * WAY_STAGE_STRIDE:
            return None

        way, offset = divmod(address - WAY_STAGE_BASE, WAY_STAGE_STRIDE)
        if KEY_STAGE <= offset < KEY_STAGE + 16:
            return "key", way, (offset - KEY_STAGE) // 4
        if MH_STAGE <= offset < MH_STAGE + 8:
            return "mh", way, (offset - MH_STAGE) // 4
        if AGE_STAGE <= offset < AGE_STAGE + 16:
            return "age", way, (offset - AGE_STAGE) // 4
        return None

    def read_register(self, address):
        if address == ID:
            return ID_VALUE
        if address == CTRL:
            return self.ctrl
        if address == WALK_LIMIT:
            return self.walk_limit
        if address == AGE_PERIOD:
            return self.age_period
        if address == MROUTER0:
            return self.mrouter & WORD_MASK
        if address == MROUTER1:
            return self.mrouter >> 32
        if address == STATUS:
            return STATUS_BUSY * self.busy | STATUS_SWEEP * self.sweeping
        if address in self.counters:
            return self.counters[address]

        stage = self.staging_register(address)
        if stage is None:
            return 0
        return (self.stage[stage[:2]] >> 32 * stage[2]) & WORD_MASK

    def apb_read(self, address):
        """Return (read data, pslverr)."""
        if self.in_reset:
            return 0, True
        return self.read_register(address & 0xFFC), False

    def apb_write(self, address, data, strobe=0xF):
        """Perform a write and return pslverr."""
        address &= 0xFFC
        data &= WORD_MASK
        stage = self.staging_register(address)

        # refusals
        if self.in_reset or strobe != 0xF:
            return True
        if self.busy and (address == CMD or stage is not None):
            return True
        if address == CMD and data & 7 == OP_REFRESH and (data >> 16) & 0x3F >= PORTS:
            return True

        if address == CTRL:
            self.ctrl = data & (CTRL_AGE_EN | CTRL_FLOOD)
        elif address == WALK_LIMIT:
            self.walk_limit = data & 0xFF
        elif address == AGE_PERIOD:
            self.age_period = data
        elif address == MROUTER0:
            self.mrouter = self.mrouter & ~WORD_MASK | data
        elif address == MROUTER1:
            self.mrouter = self.mrouter & WORD_MASK | (data & 0xFFFF) << 32
        elif address == CMD:
            self.pending_command = data
        elif address in self.counters:
            self.counters[address] = 0
        elif stage is not None:
            name, way, word = stage
            value = self.stage[name, way] & ~(WORD_MASK << 32 * word) | data << 32 * word
            self.stage[name, way] = value & (1 << WORD_WIDTHS[name]) - 1
        return False
