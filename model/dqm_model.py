import heapq
from collections import deque, namedtuple

# RESULT CODES
CELL = 0
DROP = 1
OVER = 2
EMPTY = 3
LOST = 4
REFUSED = 5
APPLIED = 6
CODE_NAMES = ("CELL", "DROP", "OVER", "EMPTY", "LOST", "REFUSED", "APPLIED")

# NOTIFICATION KINDS
SLOT_REPORT = 0
QUEUE_STATE = 1
WALK_END = 2

# SIZES
NUM_SLICES = 4
NUM_TAGS = 512
NUM_WAYS = 4
TABLE_ROWS = 256
NUM_CLASSES = 8
STASH_DEPTH = 32
DROP_RECORDS = 4
KEY_MASK = (1 << 39) - 1
RESERVED_KEY_TOP = 0x7F
GENERATIONS = 4
ECC_COUNT_MAX = 0xFFFF

# RESET VALUES
SEED_RESET = 0x0000
LIMIT_RESET = 0x7FFF

HASH_POLYNOMIALS = (0x07, 0x1D, 0x2F, 0x9B)

Result = namedtuple("Result", "code address bytes eop tag")
Cell = namedtuple("Cell", "address bytes eop")


# TABLE HASH

def _crc_byte_table(polynomial):
    table = []
    for value in range(256):
        crc = value
        for _ in range(8):
            crc = ((crc << 1) & 0xFF) ^ (polynomial if crc & 0x80 else 0)
        table.append(crc)
    return table


_CRC_TABLES = [_crc_byte_table(polynomial) for polynomial in HASH_POLYNOMIALS]


def _seed_choices():
    # Seed bit that inverts bit b of row i in each way, from a Galois LFSR
    # (taps 0xB400, start 0xACE1) stepped four times a draw. A draw that
    # names a seed bit already in the row moves up to the next unused one.
    state = 0xACE1
    choices = []
    for _ in range(NUM_WAYS):
        way_choices = []
        for _ in range(39):
            used = 0
            row = []
            for _ in range(8):
                for _ in range(4):
                    state = (state >> 1) ^ (0xB400 if state & 1 else 0)
                choice = state & 0xF
                while (used >> choice) & 1:
                    choice = (choice + 1) & 0xF
                used |= 1 << choice
                row.append(choice)
            way_choices.append(row)
        choices.append(way_choices)
    return choices


SEED_CHOICES = _seed_choices()
_seed_masks = {}


def seed_key_masks(seed, way):
    """For each index bit, the key bits whose row bit the seed inverts."""
    seed &= 0xFFFF
    masks = _seed_masks.get((seed, way))
    if masks is None:
        masks = [0] * 8
        for i, row in enumerate(SEED_CHOICES[way]):
            for b, choice in enumerate(row):
                if (seed >> choice) & 1:
                    masks[b] |= 1 << i
        _seed_masks[(seed, way)] = masks
    return masks


def table_index(key, seed, way):
    # The CRC of the key, done byte-wise over the key padded to 40 bits,
    # then each index bit inverted by the parity of the key bits whose row
    # bit the seed inverts.
    key &= KEY_MASK
    table = _CRC_TABLES[way]
    crc = 0
    for shift in (32, 24, 16, 8, 0):
        crc = table[crc ^ ((key >> shift) & 0xFF)]
    for b, mask in enumerate(seed_key_masks(seed, way)):
        crc ^= (bin(key & mask).count("1") & 1) << b
    return crc


# DESCRIPTORS AND COMMANDS

def pack_descriptor(key, address, cell_class, nbytes, eop):
    return ((key & KEY_MASK) << 25) | ((address & 0x3FFF) << 11) | ((cell_class & 7) << 8) \
        | ((nbytes & 0x7F) << 1) | (eop & 1)


def pack_config(select, value):
    return (RESERVED_KEY_TOP << 57) | ((select & 0xF) << 53) | ((value & 0xFFFF) << 25)


def pack_command(tag, generation):
    return ((generation & 3) << 9) | (tag & 0x1FF)


def is_reserved(key):
    return (key >> 32) == RESERVED_KEY_TOP


# NOTIFICATIONS

def encode_slot_report(enqueue=None, dequeue=None):
    word = SLOT_REPORT << 46
    if enqueue is not None:
        word |= 1 << 45
        word |= enqueue["first"] << 44
        word |= enqueue["tag"] << 35
        word |= enqueue["generation"] << 33
        word |= enqueue["class"] << 30
        word |= enqueue["bytes"] << 23
        word |= enqueue["eop"] << 22
    if dequeue is not None:
        word |= 1 << 21
        word |= dequeue["release"] << 20
        word |= dequeue["tag"] << 11
        word |= dequeue["generation"] << 9
        word |= dequeue["bytes"] << 2
        word |= dequeue["eop"] << 1
        word |= dequeue["lost"]
    return word


def encode_queue_state(tag, generation, queue_class, count, head_bytes, head_eop):
    return (QUEUE_STATE << 46) | (tag << 37) | (generation << 35) | (queue_class << 32) \
        | (count << 17) | (head_bytes << 10) | (head_eop << 9)


def encode_walk_end():
    return WALK_END << 46


def decode_notification(word):
    kind = (word >> 46) & 3
    if kind == QUEUE_STATE:
        return {
            "kind": kind,
            "tag": (word >> 37) & 0x1FF,
            "generation": (word >> 35) & 3,
            "class": (word >> 32) & 7,
            "count": (word >> 17) & 0x7FFF,
            "head_bytes": (word >> 10) & 0x7F,
            "head_eop": (word >> 9) & 1,
        }
    if kind != SLOT_REPORT:
        return {"kind": kind}
    fields = {"kind": kind, "enqueue": None, "dequeue": None}
    if word >> 45 & 1:
        fields["enqueue"] = {
            "first": (word >> 44) & 1,
            "tag": (word >> 35) & 0x1FF,
            "generation": (word >> 33) & 3,
            "class": (word >> 30) & 7,
            "bytes": (word >> 23) & 0x7F,
            "eop": (word >> 22) & 1,
        }
    if word >> 21 & 1:
        fields["dequeue"] = {
            "release": (word >> 20) & 1,
            "tag": (word >> 11) & 0x1FF,
            "generation": (word >> 9) & 3,
            "bytes": (word >> 2) & 0x7F,
            "eop": (word >> 1) & 1,
            "lost": word & 1,
        }
    return fields


# LINK MEMORY

class LinkMemory:
    """Faults and corrected-error count of the shared link banks.

    Queue order is kept in the contexts, so only link reads are modelled.
    An armed address flips one or two bits on every read of its entry.
    """

    def __init__(self):
        self.faults = {}
        self.corrected = 0

    def arm_fault(self, address, flipped_bits):
        if flipped_bits not in (1, 2):
            raise ValueError("SEC-DED behaviour is defined for one or two flipped bits")
        self.faults[address & 0x3FFF] = flipped_bits

    def clear_faults(self):
        self.faults.clear()

    def read(self, address):
        flipped = self.faults.get(address, 0)
        if flipped == 1:
            self.corrected = min(self.corrected + 1, ECC_COUNT_MAX)
        return flipped < 2


# SLICE

class Context:
    __slots__ = ("allocated", "generation", "queue_class", "cells", "broken", "location", "open")

    def __init__(self):
        self.allocated = False
        self.generation = 0
        self.queue_class = 0
        self.cells = deque()
        self.broken = False
        self.location = None
        self.open = False  # the last cell that joined has no end-of-packet bit

    def live(self, generation):
        return self.allocated and self.generation == generation and not (self.broken and not self.cells)


class Slice:
    def __init__(self, stash_depth=STASH_DEPTH, link=None):
        self.stash_depth = stash_depth
        self._own_link = link is None
        self.link = LinkMemory() if link is None else link
        self.core_reset()

    def core_reset(self):
        self.seeds = [SEED_RESET] * NUM_WAYS
        self.limits = [LIMIT_RESET] * NUM_CLASSES
        self.ways = [[None] * TABLE_ROWS for _ in range(NUM_WAYS)]
        self.stash = [None] * self.stash_depth
        self.contexts = [Context() for _ in range(NUM_TAGS)]
        self.free_tags = list(range(NUM_TAGS))
        self.live = 0
        self.records = [None] * DROP_RECORDS
        self.replace_index = 0
        if self._own_link:
            self.link.corrected = 0

    def scheduler_reset(self):
        walk = []
        for tag, context in enumerate(self.contexts):
            if not context.allocated:
                continue
            if context.broken:
                head_bytes, head_eop = 0, 0
            else:
                head_bytes, head_eop = context.cells[0].bytes, context.cells[0].eop
            walk.append(encode_queue_state(tag, context.generation, context.queue_class,
                                           len(context.cells), head_bytes, head_eop))
        walk.append(encode_walk_end())
        return walk

    # TABLE ACCESS

    def _indexes(self, key):
        return [table_index(key, self.seeds[way], way) for way in range(NUM_WAYS)]

    def _lookup(self, key, indexes):
        for way in range(NUM_WAYS):
            entry = self.ways[way][indexes[way]]
            if entry is not None and entry[0] == key:
                return entry[1]
        for entry in self.stash:
            if entry is not None and entry[0] == key:
                return entry[1]
        return None

    def _free_location(self, indexes):
        for way in range(NUM_WAYS):
            if self.ways[way][indexes[way]] is None:
                return (way, indexes[way])
        for slot in range(self.stash_depth):
            if self.stash[slot] is None:
                return (None, slot)
        return None

    def _write_entry(self, location, entry):
        way, position = location
        if way is None:
            self.stash[position] = entry
        else:
            self.ways[way][position] = entry

    @property
    def stash_used(self):
        return sum(entry is not None for entry in self.stash)

    # CONFIGURATION

    def _configure(self, select, value):
        if select < NUM_WAYS:
            if self.live:
                return Result(REFUSED, 0, 0, 0, 0)
            self.seeds[select] = value & 0xFFFF
            return Result(APPLIED, 0, 0, 0, 0)
        if 8 <= select < 8 + NUM_CLASSES:
            self.limits[select - 8] = value & 0x7FFF
            return Result(APPLIED, 0, 0, 0, 0)
        return Result(REFUSED, 0, 0, 0, 0)

    # PACKET RECORDS

    def _record_of(self, key):
        for index, record in enumerate(self.records):
            if record is not None and record[0] == key:
                return index
        return None

    def _record(self, key, code):
        """Remember a flow whose packet is turned away; return the key that a full set drops."""
        for index, record in enumerate(self.records):
            if record is None:
                self.records[index] = (key, code)
                return None
        index = self.replace_index
        evicted = self.records[index][0]
        self.records[index] = (key, code)
        self.replace_index = (index + 1) % DROP_RECORDS
        return evicted

    def _turn_away(self, code, key, cell, tag):
        if not cell.eop:
            self.evicted = self._record(key, code)
        return Result(code, cell.address, cell.bytes, cell.eop, tag), None

    # ENQUEUE

    def _enqueue(self, key, cell, cell_class, tag, free_tag):
        """Enqueue with the table result taken at the start of the slot.

        tag is the hit tag or None, and free_tag the tag that a new flow
        takes, or None when none is free.
        """
        record = self._record_of(key)
        if record is not None:
            code = self.records[record][1]
            if cell.eop:
                self.records[record] = None
            return Result(code, cell.address, cell.bytes, cell.eop, 0 if tag is None else tag), None

        if tag is not None:
            context = self.contexts[tag]
            # Only a packet's first cell is held to the limit, and a broken
            # queue takes no new packet. A queue released in this slot is
            # met here only when one of those turns the cell away.
            if not context.open:
                if context.broken:
                    return self._turn_away(DROP, key, cell, tag)
                if len(context.cells) >= self.limits[context.queue_class]:
                    return self._turn_away(OVER, key, cell, tag)
            context.cells.append(cell)
            context.open = not cell.eop
            return None, {"first": 0, "tag": tag, "generation": context.generation,
                          "class": context.queue_class, "bytes": cell.bytes, "eop": cell.eop}

        # Zero limit is checked ahead of room, so a disabled class gives OVER
        # even when the table or the free pool is also exhausted.
        if self.limits[cell_class] == 0:
            return self._turn_away(OVER, key, cell, 0)
        indexes = self._indexes(key)
        location = self._free_location(indexes)
        if location is None or free_tag is None:
            return self._turn_away(DROP, key, cell, 0)

        self.free_tags.remove(free_tag)
        heapq.heapify(self.free_tags)
        context = self.contexts[free_tag]
        context.allocated = True
        context.generation = (context.generation + 1) % GENERATIONS
        context.queue_class = cell_class
        context.cells = deque([cell])
        context.broken = False
        context.open = not cell.eop
        context.location = location
        self._write_entry(location, (key, free_tag))
        self.live += 1
        return None, {"first": 1, "tag": free_tag, "generation": context.generation,
                      "class": cell_class, "bytes": cell.bytes, "eop": cell.eop}

    # DEQUEUE

    def _dequeue(self, context, tag, count_before):
        head = context.cells.popleft()
        report = {"release": 0, "tag": tag, "generation": context.generation,
                  "bytes": head.bytes, "eop": head.eop, "lost": 0}

        # LOST starts with the dequeue after the failing read. The RTL may
        # still send the cells held in the head fields as CELL first, so a
        # bench must accept up to two of them before the first LOST.
        if context.broken:
            result = Result(LOST, 0, 0, 0, tag)
            report.update(bytes=0, eop=0, lost=1)
        else:
            result = Result(CELL, head.address, head.bytes, head.eop, tag)

            # The new next-but-one is read from the link entry of the new next
            # only when the queue held four or more cells before the slot.
            # Otherwise it is already in the context or is this slot's own
            # enqueue, and no link read is made.
            if count_before >= 4 and not self.link.read(context.cells[1].address):
                context.broken = True
        return result, report

    def _release(self, context, tag):
        self._write_entry(context.location, None)
        context.allocated = False
        context.broken = False
        context.open = False
        context.location = None
        self.live -= 1

    # CELL SLOT

    def _keeps(self, context, tag, enqueue_tag, enqueue_key, cell_class):
        """Whether the slot's enqueue joins the queue that its dequeue empties."""
        if enqueue_tag != tag or self._record_of(enqueue_key) is not None:
            return False
        return context.open or (not context.broken and self.limits[context.queue_class] != 0)

    def step(self, descriptor=None, command=None):
        """Run one cell slot and return (results, notification).

        Results are Result tuples, the descriptor's first and the command's
        second. The notification is the 48-bit word or None.
        """
        results = []
        enqueue_report = None
        dequeue_report = None
        self.evicted = None

        # Commands are judged on the state at the start of the slot
        target = None
        command_result = None
        if command is not None:
            tag = command & 0x1FF
            generation = (command >> 9) & 3
            context = self.contexts[tag]
            if context.live(generation):
                target = context
                count_before = len(context.cells)
            else:
                command_result = Result(EMPTY, 0, 0, 0, tag)

        # The table and the free pool are read at the start of the slot, so a
        # table entry or tag that this slot's dequeue frees is offered from the
        # next slot on.
        cell = None
        if descriptor is not None:
            key = (descriptor >> 25) & KEY_MASK
            if is_reserved(key):
                results.append(self._configure((descriptor >> 53) & 0xF, (descriptor >> 25) & 0xFFFF))
            else:
                cell = Cell((descriptor >> 11) & 0x3FFF, (descriptor >> 1) & 0x7F, descriptor & 1)
                cell_class = (descriptor >> 8) & 7
                hit_tag = self._lookup(key, self._indexes(key))
                free_tag = self.free_tags[0] if self.free_tags else None

        # The dequeue goes first, and the enqueue sees its result. The queue is
        # released when it empties, unless the slot's cell joins it or it is a
        # broken queue still waiting for the rest of a packet.
        released = None
        if target is not None:
            command_result, dequeue_report = self._dequeue(target, tag, count_before)
            if not target.cells:
                kept = cell is not None and self._keeps(target, tag, hit_tag, key, cell_class)
                if not kept and not (target.broken and target.open):
                    released = tag
                    dequeue_report["release"] = 1

        if cell is not None:
            result, enqueue_report = self._enqueue(key, cell, cell_class, hit_tag, free_tag)
            if result is not None:
                results.append(result)

        if command_result is not None:
            results.append(command_result)

        if released is not None:
            self._release(self.contexts[released], released)
            heapq.heappush(self.free_tags, released)

        notification = None
        if enqueue_report is not None or dequeue_report is not None:
            notification = encode_slot_report(enqueue_report, dequeue_report)
        return results, notification


# BLOCK

class Block:
    def __init__(self, stash_depth=STASH_DEPTH):
        self.link = LinkMemory()
        self.slices = [Slice(stash_depth, self.link) for _ in range(NUM_SLICES)]

    def step(self, descriptors=None, commands=None):
        descriptors = descriptors or [None] * NUM_SLICES
        commands = commands or [None] * NUM_SLICES
        return [part.step(d, c) for part, d, c in zip(self.slices, descriptors, commands)]

    def core_reset(self):
        self.link.corrected = 0
        for part in self.slices:
            part.core_reset()

    def scheduler_reset(self):
        return [part.scheduler_reset() for part in self.slices]

    @property
    def ecc_count(self):
        return self.link.corrected
