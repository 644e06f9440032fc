# Adaptive path selector reference model

from dataclasses import dataclass

ROW_UPLINKS = 32
GROUPS = 256
RESET_QUALITY = 8
INIT_CYCLES = 128
DECISION_LATENCY = 9
COUNTER_MAX = (1 << 20) - 1
BUCKET_MAX = 7

LFSR_MASK = 0xFFFF_FFFF
LFSR_RESET_VALUE = 0xACE1_5EED
SLICE_KEYS = (0x0000_0000, 0x9E37_79B9, 0x3C6E_F372, 0xDAA6_6D2B)

# slice register addresses
WQ_BASE = 0x00
WL_BASE = 0x10
WF_BASE = 0x18
DRAIN = 0x20
SCALE = 0x21
ENABLE_LO = 0x22
ENABLE_HI = 0x23
SLICE_CONTROL = 0x24
SEED_LO = 0x25
SEED_HI = 0x26


def _slice_register_layout():
    masks = [0] * 64
    resets = [0] * 64
    for index in range(16):
        masks[WQ_BASE + index] = 0x3F
        resets[WQ_BASE + index] = 4 * index
    for index in range(8):
        masks[WL_BASE + index] = 0x3F
        resets[WL_BASE + index] = 4 * index
        masks[WF_BASE + index] = 0x3F
        resets[WF_BASE + index] = 4 * index
    masks[DRAIN] = 0xFFFF
    resets[DRAIN] = 0x0040
    masks[SCALE] = 0xF
    resets[SCALE] = 0xA
    masks[ENABLE_LO] = 0xFFFF
    resets[ENABLE_LO] = 0xFFFF
    masks[ENABLE_HI] = 0xFFFF
    resets[ENABLE_HI] = 0xFFFF
    masks[SLICE_CONTROL] = 0x1
    resets[SLICE_CONTROL] = 0x0
    masks[SEED_LO] = 0xFFFF
    resets[SEED_LO] = 0x5EED
    masks[SEED_HI] = 0xFFFF
    resets[SEED_HI] = 0xACE1
    return masks, resets


SLICE_REGISTER_MASKS, SLICE_REGISTER_RESETS = _slice_register_layout()


# Row fields

def reset_row(quality=RESET_QUALITY):
    row = 0
    for uplink in range(ROW_UPLINKS):
        row |= quality << (4 * uplink)
    return row


def row_quality(row, uplink):
    return (row >> (4 * uplink)) & 0xF


def row_with_quality(row, uplink, quality):
    shift = 4 * uplink
    return (row & ~(0xF << shift)) | ((quality & 0xF) << shift)


def row_from_qualities(qualities):
    row = 0
    for uplink, quality in enumerate(qualities):
        row |= (quality & 0xF) << (4 * uplink)
    return row


def level_of(levels_word, uplink):
    return (levels_word >> (3 * uplink)) & 0x7


def levels_word(levels):
    word = 0
    for uplink, level in enumerate(levels):
        word |= (level & 0x7) << (3 * uplink)
    return word


# Descriptor fields

@dataclass
class Descriptor:
    tag: int = 0
    group: int = 0
    length: int = 0
    entropy: int = 0
    reserved: int = 0

    def encode(self):
        word = self.tag & 0xFFFF
        word |= (self.group & 0xFF) << 16
        word |= (self.length & 0x3FFF) << 24
        word |= (self.entropy & 0xFFFF_FFFF) << 38
        word |= (self.reserved & ((1 << 26) - 1)) << 70
        return word

    @classmethod
    def decode(cls, word):
        return cls(
            tag=word & 0xFFFF,
            group=(word >> 16) & 0xFF,
            length=(word >> 24) & 0x3FFF,
            entropy=(word >> 38) & 0xFFFF_FFFF,
            reserved=(word >> 70) & ((1 << 26) - 1),
        )


# Random draw

def lfsr_step(state):
    feedback = ((state >> 31) ^ (state >> 21) ^ (state >> 1) ^ state) & 1
    return ((state << 1) & LFSR_MASK) | feedback


def lfsr_advance(state, steps=16):
    for _ in range(steps):
        state = lfsr_step(state)
    return state


def mix(value, slice_id):
    state = (value ^ SLICE_KEYS[slice_id & 3]) & LFSR_MASK
    if state == 0:
        return 1
    return state


# Decision datapath

def is_eligible(enable, uplink, uplinks):
    return uplink < uplinks and (enable >> uplink) & 1 == 1


def weights(row, levels, buckets, wq, wl, wf, enable, uplinks=ROW_UPLINKS):
    result = []
    for uplink in range(ROW_UPLINKS):
        if not is_eligible(enable, uplink, uplinks):
            result.append(0)
            continue
        quality = row_quality(row, uplink)
        weight = wq[quality] - wl[levels[uplink]] - wf[buckets[uplink]]
        result.append(max(0, weight))
    return result


def prefix_sums(weight_list):
    sums = []
    total = 0
    for weight in weight_list:
        total += weight
        sums.append(total)
    return sums


def draw(lfsr_low, total):
    return ((lfsr_low & 0xFFFF) * total) >> 16


def lowest_eligible(enable, uplinks=ROW_UPLINKS):
    for uplink in range(ROW_UPLINKS):
        if is_eligible(enable, uplink, uplinks):
            return uplink
    return 0


def hash_uplink(entropy, uplinks=ROW_UPLINKS):
    return (entropy & 0xFFFF) % uplinks


def pick_from_sums(sums, value):
    for uplink, bound in enumerate(sums):
        if value < bound:
            return uplink
    raise ValueError("draw not below the total")


def select(hash_mode, hash_choice, hash_ok, fallback, sums, value):
    if hash_mode:
        if hash_ok:
            return hash_choice, "hash"
        return fallback, "hash_fallback"
    if sums[-1] == 0:
        return fallback, "zero_total"
    return pick_from_sums(sums, value), "draw"


# Slice

@dataclass
class Lookup:
    tag: int
    group: int
    length: int
    entropy: int
    row: int
    sums: list = None
    hash_choice: int = 0
    hash_ok: bool = False
    fallback: int = 0
    value: int = 0
    uplink: int = 0
    reason: str = ""


class SliceModel:
    """Cycle model of aps_slice at its ports."""

    def __init__(self, slice_id, uplinks=32):
        self.slice_id = slice_id & 3
        self.uplinks = uplinks
        self.cycle = 0
        self.rst_q = 0
        self.stats = {}
        self._reset()

    def _reset(self):
        self.registers = list(SLICE_REGISTER_RESETS)
        self.table = [reset_row()] * GROUPS
        self.lfsr = mix(LFSR_RESET_VALUE, self.slice_id)
        self.counters = [0] * ROW_UPLINKS
        self.buckets = [0] * ROW_UPLINKS
        self.level_register = 0
        self.config_stage = None
        self.init_cycles = 0
        self.ready = 0
        self.pending = {}
        self.decision = None

    def _count(self, key):
        self.stats[key] = self.stats.get(key, 0) + 1

    def enable_mask(self):
        return (self.registers[ENABLE_HI] << 16) | self.registers[ENABLE_LO]

    def outputs(self):
        if not self.rst_q or self.decision is None:
            return {"desc_ready": self.ready if self.rst_q else 0, "dec_valid": 0, "dec_tag": 0, "dec_uplink": 0}
        return {
            "desc_ready": self.ready,
            "dec_valid": 1,
            "dec_tag": self.decision.tag,
            "dec_uplink": self.decision.uplink,
        }

    def in_reset(self):
        return self.rst_q == 0

    def step(self, inputs):
        outputs = self.outputs()
        if self.rst_q:
            self._clock(inputs)
        else:
            self._reset()
        self.rst_q = inputs.get("rst_n", 0) & 1
        self.cycle += 1
        return outputs

    def _clock(self, inputs):
        cycle = self.cycle
        registers = self.registers

        # apply row update before the lookup of the same cycle
        if self.ready and inputs.get("upd_valid", 0):
            group = inputs.get("upd_group", 0) & 0xFF
            self.table[group] = inputs.get("upd_row", 0) & ((1 << 128) - 1)
            self._count("updates")

        # accept descriptor
        if self.ready and inputs.get("desc_valid", 0):
            descriptor = Descriptor.decode(inputs.get("desc_data", 0))
            self.pending[cycle] = Lookup(
                tag=descriptor.tag,
                group=descriptor.group,
                length=descriptor.length,
                entropy=descriptor.entropy,
                row=self.table[descriptor.group],
            )
            self._count("lookups")

        # weigh at t+3
        lookup = self.pending.get(cycle - 3)
        if lookup is not None:
            enable = self.enable_mask()
            levels = [level_of(self.level_register, uplink) for uplink in range(ROW_UPLINKS)]
            weight_list = weights(
                lookup.row,
                levels,
                self.buckets,
                registers[WQ_BASE:WQ_BASE + 16],
                registers[WL_BASE:WL_BASE + 8],
                registers[WF_BASE:WF_BASE + 8],
                enable,
                self.uplinks,
            )
            lookup.sums = prefix_sums(weight_list)
            lookup.hash_choice = hash_uplink(lookup.entropy, self.uplinks)
            lookup.hash_ok = is_eligible(enable, lookup.hash_choice, self.uplinks)
            lookup.fallback = lowest_eligible(enable, self.uplinks)
            for bucket in self.buckets:
                self._count("bucket%d" % bucket)

        # draw at t+5
        lookup = self.pending.get(cycle - 5)
        if lookup is not None:
            lookup.value = draw(self.lfsr, lookup.sums[-1])

        # select at t+7
        lookup = self.pending.get(cycle - 7)
        if lookup is not None:
            lookup.uplink, lookup.reason = select(
                registers[SLICE_CONTROL] & 1,
                lookup.hash_choice,
                lookup.hash_ok,
                lookup.fallback,
                lookup.sums,
                lookup.value,
            )
            self._count(lookup.reason)

        # register decision for t+9
        next_decision = self.pending.pop(cycle - 8, None)

        # drain, then add the decision that leaves next cycle
        drain_amount = registers[DRAIN]
        scale = registers[SCALE]
        next_counters = []
        next_buckets = []
        for uplink in range(ROW_UPLINKS):
            count = max(0, self.counters[uplink] - drain_amount)
            if next_decision is not None and next_decision.uplink == uplink:
                count += next_decision.length
            next_counters.append(min(COUNTER_MAX, count))
            next_buckets.append(min(BUCKET_MAX, self.counters[uplink] >> scale))

        # advance or load LFSR
        staged = self.config_stage
        if staged is not None and staged[0] == SEED_HI:
            seed = (staged[1] << 16) | registers[SEED_LO]
            next_lfsr = mix(seed, self.slice_id)
            self._count("seed_loads")
        else:
            next_lfsr = lfsr_advance(self.lfsr)

        # write staged configuration
        if staged is not None and SLICE_REGISTER_MASKS[staged[0]]:
            registers[staged[0]] = staged[1] & SLICE_REGISTER_MASKS[staged[0]]

        # register port inputs
        targeted = inputs.get("cfg_all", 0) or (inputs.get("cfg_slice", 0) & 3) == self.slice_id
        if inputs.get("cfg_valid", 0) and targeted:
            self.config_stage = (inputs.get("cfg_addr", 0) & 0x3F, inputs.get("cfg_data", 0) & 0xFFFF)
        else:
            self.config_stage = None
        self.level_register = inputs.get("lvl_level", 0) & ((1 << 96) - 1)

        # commit
        self.decision = next_decision
        self.counters = next_counters
        self.buckets = next_buckets
        self.lfsr = next_lfsr
        self.init_cycles = min(INIT_CYCLES, self.init_cycles + 1)
        self.ready = 1 if self.init_cycles >= INIT_CYCLES else 0


# Master table

def decode_report(word):
    return word & 0xFF, (word >> 8) & 0x1F, (word >> 16) & 0xF


def aged_row(row, kept=0):
    qualities = []
    for uplink in range(ROW_UPLINKS):
        quality = row_quality(row, uplink)
        if not (kept >> uplink) & 1:
            quality = max(0, quality - 1)
        qualities.append(quality)
    return row_from_qualities(qualities)


class TableModel:
    """Master table with operations applied in start order."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.rows = [reset_row()] * GROUPS
        self.refreshed = [0] * GROUPS

    def merge(self, group, uplink, quality):
        row = row_with_quality(self.rows[group], uplink, quality)
        self.rows[group] = row
        self.refreshed[group] |= 1 << uplink
        return group, row

    def age(self, group):
        # lower only the entries that no merge wrote since the row's last visit
        row = aged_row(self.rows[group], self.refreshed[group])
        self.rows[group] = row
        self.refreshed[group] = 0
        return group, row

    def merge_arrival(self, valid, data):
        broadcasts = []
        for slot in range(2):
            if (valid >> slot) & 1:
                group, uplink, quality = decode_report((data >> (32 * slot)) & 0xFFFF_FFFF)
                broadcasts.append(self.merge(group, uplink, quality))
        return broadcasts


# Queue levels

class Smoother:
    """Queue depth averages in 12.4 fixed point."""

    def __init__(self, uplinks=ROW_UPLINKS):
        self.averages = [0] * uplinks

    def reset(self):
        self.averages = [0] * len(self.averages)

    def sample(self, depths, smooth_k):
        shift = min(4, smooth_k & 0x7)
        for uplink, depth in enumerate(depths):
            average = self.averages[uplink]
            difference = 16 * (depth & 0xFFF) - average
            self.averages[uplink] = average + (difference >> shift)
        return self.averages

    def levels(self, thresholds):
        result = []
        for average in self.averages:
            integer_part = average >> 4
            result.append(sum(1 for threshold in thresholds if integer_part >= (threshold & 0xFFF)))
        return result


def depths_from_word(word, uplinks=ROW_UPLINKS):
    return [(word >> (12 * uplink)) & 0xFFF for uplink in range(uplinks)]


# Register ring

@dataclass
class RingFrame:
    response: int = 0
    write: int = 0
    retry: int = 0
    hops: int = 0
    address: int = 0
    data: int = 0

    def encode(self):
        word = (self.response & 1) << 31
        word |= (self.write & 1) << 30
        word |= (self.retry & 1) << 29
        word |= (self.hops & 0x1F) << 24
        word |= (self.address & 0xFF) << 16
        word |= self.data & 0xFFFF
        return word

    @classmethod
    def decode(cls, word):
        return cls(
            response=(word >> 31) & 1,
            write=(word >> 30) & 1,
            retry=(word >> 29) & 1,
            hops=(word >> 24) & 0x1F,
            address=(word >> 16) & 0xFF,
            data=word & 0xFFFF,
        )

    @classmethod
    def read_response(cls, address, data):
        return cls(response=1, address=address, data=data)
