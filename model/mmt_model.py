import itertools
from dataclasses import dataclass, field

PLANES = 4
TERMS = 6
SETS = 5
TOWERS = 45
MAP_SIZE = 32
PLANE_LIMIT = (2, 4)
CHI2_SATURATION = 32767
MAGNITUDE_LIMIT = 255
LANES = 6

ID_VALUE = 0x4D4D5401
CONTROL = 0x004
STATUS = 0x008
COUNTERS = {
    0x010: "events",
    0x014: "triggers",
    0x018: "overflows",
    0x01C: "realigns",
    0x020: "tower_errors",
    0x024: "masked_hits",
    0x028: "excess_hits",
    0x02C: "fits",
}

UP_WINDOW = 0x100
DN_WINDOW = 0x104
VERTEX_WINDOW = 0x108
CHI2_CUT = 0x10C
MAP_ROW = 0x110
MAP_COL = 0x114
KICK_SCALE = 0x118
ZCAL = 0x11C
TOWER_ORIGIN = 0x120
MIP_WINDOW = 0x124
PROCESSING_BITS = {
    UP_WINDOW: 0xFFFFFFFF,
    DN_WINDOW: 0xFFFFFFFF,
    VERTEX_WINDOW: 0x00000FFF,
    CHI2_CUT: 0x0007FFFF,
    MAP_ROW: 0x00071FFF,
    MAP_COL: 0x00071FFF,
    KICK_SCALE: 0x0000FFFF,
    ZCAL: 0x000003FF,
    TOWER_ORIGIN: 0x000FFFFF,
    MIP_WINDOW: 0x0FFF0FFF,
}
COEFFICIENT_BASE = 0x200
COEFFICIENT_BITS = 0x3FFFFFFF
MASK_BASE = 0x400
MASK_WORDS = 256
MAP_BASE = 0x1000
MAP_WORDS = MAP_SIZE * MAP_SIZE

OKAY = 0
SLVERR = 2
DECERR = 3

QUALITY = {
    frozenset((0, 1, 2, 3)): 3,
    frozenset((0, 1, 2)): 2,
    frozenset((0, 1, 3)): 2,
    frozenset((1, 2, 3)): 1,
    frozenset((0, 2, 3)): 0,
}


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def behind(a, b):
    return 1 <= (b - a) % 256 <= 127


def ceil_div(a, b):
    return -(-a // b)


def coefficient_address(side, set_index, plane, half):
    return COEFFICIENT_BASE + side * 0x100 + set_index * 0x20 + plane * 8 + half * 4


def coefficient_words(coefficients):
    """Register writes for one side's five sets, coefficients[set][plane][term]."""
    writes = []
    for set_index in range(SETS):
        for plane in range(PLANES):
            for half in range(2):
                data = 0
                for slot in range(3):
                    value = coefficients[set_index][plane][3 * half + slot]
                    data |= (value & 0x3FF) << (10 * slot)
                writes.append((set_index, plane, half, data))
    return writes


# configuration registers

@dataclass
class Configuration:
    up_window: tuple
    dn_window: tuple
    vertex_window: int
    chi2_cut: int
    map_row_offset: int
    map_row_shift: int
    map_col_offset: int
    map_col_shift: int
    kick_scale: int
    zcal: int
    tower_origin: int
    tower_shift: int
    mip_lo: int
    mip_hi: int
    coefficients: list
    mask: list
    field_map: list

    def windows(self, side):
        return self.dn_window if side else self.up_window

    def dead(self, side, plane, strip):
        global_plane = plane + 4 * side
        word = self.mask[(global_plane << 5) | (strip >> 5)]
        return (word >> (strip & 31)) & 1 == 1

    def map_value(self, row, col):
        return self.field_map[row * MAP_SIZE + col] & 0xFFFF


class Registers:
    def __init__(self):
        self.mask = [0] * MASK_WORDS
        self.field_map = [0] * MAP_WORDS
        self.core_reset()

    def core_reset(self):
        self.holding = {}
        self.applied = {}
        self.epoch = 0
        self.hold = False
        self.counters = {name: 0 for name in COUNTERS.values()}

    @staticmethod
    def _coefficient_offset(address):
        if COEFFICIENT_BASE <= address < 0x400 and (address & 0xFF) < SETS * 0x20:
            return True
        return False

    @staticmethod
    def _merge(old, data, strobe):
        merged = old
        for byte in range(4):
            if strobe >> byte & 1:
                lane = 0xFF << (8 * byte)
                merged = (merged & ~lane) | (data & lane)
        return merged & 0xFFFFFFFF

    def write(self, address, data, strobe=0xF):
        address &= 0x1FFC
        if address == CONTROL:
            if strobe & 1:
                if data & 1:
                    self.commit()
                self.hold = bool(data & 2)
            return OKAY
        if address == 0x000 or address == STATUS or address in COUNTERS:
            return SLVERR
        if address in PROCESSING_BITS:
            old = self.holding.get(address, 0)
            self.holding[address] = self._merge(old, data, strobe) & PROCESSING_BITS[address]
            return OKAY
        if self._coefficient_offset(address):
            old = self.holding.get(address, 0)
            self.holding[address] = self._merge(old, data, strobe) & COEFFICIENT_BITS
            return OKAY
        if MASK_BASE <= address < MASK_BASE + 4 * MASK_WORDS:
            if not self.hold:
                return SLVERR
            index = (address - MASK_BASE) >> 2
            self.mask[index] = self._merge(self.mask[index], data, strobe)
            return OKAY
        if MAP_BASE <= address < MAP_BASE + 4 * MAP_WORDS:
            if not self.hold:
                return SLVERR
            index = (address - MAP_BASE) >> 2
            self.field_map[index] = self._merge(self.field_map[index], data, strobe)
            return OKAY
        return DECERR

    def read(self, address):
        address &= 0x1FFC
        if address == 0x000:
            return OKAY, ID_VALUE
        if address == CONTROL:
            return OKAY, 2 if self.hold else 0
        if address == STATUS:
            return OKAY, (1 if self.hold else 0) | (self.epoch << 2)
        if address in COUNTERS:
            return OKAY, self.counters[COUNTERS[address]] & 0xFFFFFFFF
        if address in PROCESSING_BITS or self._coefficient_offset(address):
            return OKAY, self.applied.get(address, 0)
        if MASK_BASE <= address < MASK_BASE + 4 * MASK_WORDS:
            if not self.hold:
                return SLVERR, 0
            return OKAY, self.mask[(address - MASK_BASE) >> 2]
        if MAP_BASE <= address < MAP_BASE + 4 * MAP_WORDS:
            if not self.hold:
                return SLVERR, 0
            return OKAY, self.field_map[(address - MAP_BASE) >> 2]
        return DECERR, 0

    def commit(self):
        self.applied = dict(self.holding)
        self.epoch ^= 1

    def configuration(self):
        value = self.applied.get
        coefficients = []
        for side in range(2):
            sets = []
            for set_index in range(SETS):
                planes = []
                for plane in range(PLANES):
                    terms = []
                    for half in range(2):
                        word = value(coefficient_address(side, set_index, plane, half), 0)
                        terms += [signed(word >> (10 * slot), 10) for slot in range(3)]
                    planes.append(terms)
                sets.append(planes)
            coefficients.append(sets)
        up = value(UP_WINDOW, 0)
        dn = value(DN_WINDOW, 0)
        return Configuration(
            up_window=tuple((up >> (8 * plane)) & 0xFF for plane in range(PLANES)),
            dn_window=tuple((dn >> (8 * plane)) & 0xFF for plane in range(PLANES)),
            vertex_window=value(VERTEX_WINDOW, 0) & 0xFFF,
            chi2_cut=value(CHI2_CUT, 0) & 0x7FFFF,
            map_row_offset=signed(value(MAP_ROW, 0), 13),
            map_row_shift=(value(MAP_ROW, 0) >> 16) & 7,
            map_col_offset=signed(value(MAP_COL, 0), 13),
            map_col_shift=(value(MAP_COL, 0) >> 16) & 7,
            kick_scale=value(KICK_SCALE, 0) & 0xFFFF,
            zcal=signed(value(ZCAL, 0), 10),
            tower_origin=signed(value(TOWER_ORIGIN, 0), 16),
            tower_shift=(value(TOWER_ORIGIN, 0) >> 16) & 0xF,
            mip_lo=value(MIP_WINDOW, 0) & 0xFFF,
            mip_hi=(value(MIP_WINDOW, 0) >> 16) & 0xFFF,
            coefficients=coefficients,
            mask=list(self.mask),
            field_map=list(self.field_map),
        )


# stream words

@dataclass
class HitEvent:
    number: int
    hits: list


@dataclass
class TowerEvent:
    number: int
    energies: list
    good: bool


def split_hit_events(words, after_reset=False):
    events = []
    hits = []
    skipping = after_reset
    for word in words:
        last = word >> 31 & 1
        if skipping:
            skipping = not last
            continue
        if not (last and word >> 30 & 1):
            hits.append((word >> 28 & 3, word >> 16 & 0xFFF))
        if last:
            events.append(HitEvent(word & 0xFF, hits))
            hits = []
    return events


def split_tower_events(words, after_reset=False):
    events = []
    current = []
    skipping = after_reset
    for word in words:
        last = word >> 31 & 1
        if skipping:
            skipping = not last
            continue
        current.append(word)
        if last:
            good = len(current) == TOWERS and all(
                (w >> 24 & 0x3F) == k for k, w in enumerate(current))
            events.append(TowerEvent(word >> 16 & 0xFF, [w & 0xFFF for w in current], good))
            current = []
    return events


# ingest

@dataclass
class SideHits:
    planes: list
    masked: int = 0
    excess: int = 0


def ingest(event, side, config):
    planes = [[] for _ in range(PLANES)]
    result = SideHits(planes)
    for plane, position in event.hits:
        if config.dead(side, plane, position >> 2):
            result.masked += 1
        elif len(planes[plane]) >= PLANE_LIMIT[side]:
            result.excess += 1
        else:
            planes[plane].append(position)
    return result


# fit

@dataclass
class Combination:
    order: int
    hits: tuple
    position: int
    slope: int
    residuals: tuple
    magnitudes: tuple
    coinciding: frozenset
    chi2: int
    quality: object

    def rank(self):
        return (-self.quality, self.chi2, self.order)


def coefficient_set(planes):
    empty = [plane for plane in range(PLANES) if not planes[plane]]
    if len(empty) >= 2:
        return None
    return empty[0] + 1 if empty else 0


def term(coefficient, position):
    return (coefficient * position) >> 11


def fit_side(planes, coefficients, windows):
    set_index = coefficient_set(planes)
    if set_index is None:
        return None, []
    table = coefficients[set_index]
    present = [bool(planes[plane]) for plane in range(PLANES)]
    terms = [[[term(table[plane][t], x) for t in range(TERMS)] for x in planes[plane]]
             for plane in range(PLANES)]
    choices = [range(len(planes[plane])) if present[plane] else (None,)
               for plane in range(PLANES)]
    combinations = []
    for order, pick in enumerate(itertools.product(*choices)):
        sums = [0] * TERMS
        for plane, index in enumerate(pick):
            if index is not None:
                for t in range(TERMS):
                    sums[t] += terms[plane][index][t]
        assert all(-4096 <= s <= 4095 for s in sums)
        magnitudes = tuple(min(abs(r), MAGNITUDE_LIMIT) for r in sums[2:])
        coinciding = frozenset(j for j in range(PLANES)
                               if present[j] and magnitudes[j] <= windows[j])
        chi2 = sum(magnitudes[j] ** 2 for j in range(PLANES) if present[j])
        combinations.append(Combination(order, pick, sums[0], sums[1], tuple(sums[2:]),
                                        magnitudes, coinciding, chi2, QUALITY.get(coinciding)))
    return set_index, combinations


def best(candidates, key):
    chosen = None
    for candidate in candidates:
        if chosen is None or key(candidate) < key(chosen):
            chosen = candidate
    return chosen


# kick unit

def map_axis(value, offset, shift):
    u = (value + offset) >> shift
    if u < 0 or u > 511:
        return None
    index = u >> 4
    fraction = u & 15
    if index == 31:
        index, fraction = 30, 16
    return index, fraction


def kick_threshold(config, position, slope):
    row_axis = map_axis(position, config.map_row_offset, config.map_row_shift)
    col_axis = map_axis(slope, config.map_col_offset, config.map_col_shift)
    if row_axis is None or col_axis is None:
        return None
    r, fr = row_axis
    c, fc = col_axis
    m = config.map_value
    a = (16 - fc) * m(r, c) + fc * m(r, c + 1)
    b = (16 - fc) * m(r + 1, c) + fc * m(r + 1, c + 1)
    bilinear = ((16 - fr) * a + fr * b) >> 8
    return (bilinear * config.kick_scale) >> 12


# calorimeter matcher

def projected_tower(config, position, slope):
    xc = position + ((slope * config.zcal) >> 6)
    return (xc - config.tower_origin) >> config.tower_shift


# decision

@dataclass
class Decision:
    event: int
    trigger: int = 0
    candidate: int = 0
    kick: int = 0
    mip: int = 0
    quality: int = 0
    overflow: int = 0
    realign: int = 0
    tower_error: int = 0
    excess: int = 0
    epoch: int = 0
    tower: int = 0
    chi2: int = 0
    n_up: int = 0
    n_dn: int = 0
    no_fit: bool = False
    note: dict = field(default_factory=dict)

    def cycles(self, lanes=LANES):
        return ceil_div(self.n_up, lanes) + ceil_div(self.n_dn, lanes)

    def word(self):
        return ((self.event & 0xFF) << 32 | self.trigger << 31 | self.candidate << 30
                | self.kick << 29 | self.mip << 28 | (self.quality & 3) << 26
                | self.overflow << 25 | self.realign << 24 | self.tower_error << 23
                | self.excess << 22 | self.epoch << 21 | (self.tower & 0x3F) << 15
                | (self.chi2 & 0x7FFF))


def decide(number, up, dn, tower, tower_error, config, epoch):
    decision = Decision(number, excess=int(bool(up.excess or dn.excess)),
                        tower_error=int(tower_error), epoch=epoch)
    up_set, up_combinations = fit_side(up.planes, config.coefficients[0], config.up_window)
    dn_set, dn_combinations = fit_side(dn.planes, config.coefficients[1], config.dn_window)
    note = decision.note
    note["sets"] = (up_set, dn_set)
    if up_set is None or dn_set is None:
        decision.no_fit = True
        return decision
    decision.n_up = len(up_combinations)
    decision.n_dn = len(dn_combinations)

    # upstream best
    upstream = best([c for c in up_combinations if c.quality is not None], Combination.rank)
    if upstream is None:
        note["reason"] = "no upstream"
        return decision
    note["up"] = (upstream.order, upstream.quality, upstream.position, upstream.slope, upstream.chi2)

    # downstream selection
    def total(c):
        return upstream.chi2 + c.chi2

    valid = [c for c in dn_combinations if c.quality is not None]
    matched = [c for c in valid if abs(c.position - upstream.position) <= config.vertex_window]
    eligible = [c for c in matched if total(c) <= config.chi2_cut]
    selected = best(eligible, lambda c: (-c.quality, total(c), c.order))
    if selected is None:
        note["reason"] = "chi2 cut" if matched else "no vertex match" if valid else "no downstream"
        return decision
    note["dn"] = (selected.order, selected.quality, selected.position, selected.slope, total(selected))

    # kick and calorimeter
    threshold = kick_threshold(config, upstream.position, upstream.slope)
    if threshold is None:
        note["reason"] = "outside map"
        return decision
    note["thr"] = threshold
    index = projected_tower(config, selected.position, selected.slope)
    note["ti"] = index
    if not 0 <= index < TOWERS:
        note["reason"] = "outside calorimeter"
        return decision

    decision.candidate = 1
    decision.quality = selected.quality
    decision.chi2 = min(total(selected), CHI2_SATURATION)
    decision.tower = index
    decision.kick = int(abs(selected.slope - upstream.slope) > threshold)
    if not tower_error:
        energy = tower.energies[index]
        decision.mip = int(config.mip_lo <= energy <= config.mip_hi)
    decision.trigger = decision.kick & decision.mip
    return decision


# event control

class Processor:
    def __init__(self, registers):
        self.registers = registers

    def run(self, up_words, dn_words, tower_words, late_towers=(), after_reset=False):
        """Decisions in issue order; late_towers holds indices into the tower events."""
        registers = self.registers
        config = registers.configuration()
        epoch = registers.epoch
        counters = registers.counters
        streams = [split_hit_events(up_words, after_reset), split_hit_events(dn_words, after_reset)]
        towers = split_tower_events(tower_words, after_reset)
        sides = [[ingest(event, side, config) for event in streams[side]] for side in range(2)]
        for side in range(2):
            counters["masked_hits"] += sum(s.masked for s in sides[side])
            counters["excess_hits"] += sum(s.excess for s in sides[side])

        decisions = []
        heads = [0, 0]
        tower_head = 0
        while heads[0] < len(streams[0]) and heads[1] < len(streams[1]):
            numbers = [streams[side][heads[side]].number for side in range(2)]
            if numbers[0] == numbers[1]:
                discarded = None
            elif behind(numbers[0], numbers[1]):
                discarded = 0
            else:
                discarded = 1
            number = numbers[0] if discarded is None else numbers[discarded]

            # tower events behind the decision
            while tower_head < len(towers) and behind(towers[tower_head].number, number):
                tower_head += 1
                counters["tower_errors"] += 1
            tower = None
            tower_error = True
            if tower_head < len(towers) and towers[tower_head].number == number:
                tower = towers[tower_head]
                if tower_head in late_towers:
                    counters["tower_errors"] += 1
                else:
                    tower_error = not tower.good
                tower_head += 1

            if discarded is not None:
                side_hits = sides[discarded][heads[discarded]]
                decision = Decision(number, realign=1, excess=int(side_hits.excess > 0), epoch=epoch)
                decision.note["reason"] = "realign"
                heads[discarded] += 1
                counters["realigns"] += 1
            else:
                up = sides[0][heads[0]]
                dn = sides[1][heads[1]]
                decision = decide(number, up, dn, tower, tower_error, config, epoch)
                heads[0] += 1
                heads[1] += 1
                if tower_error:
                    counters["tower_errors"] += 1
            counters["events"] += 1
            counters["triggers"] += decision.trigger
            counters["fits"] += decision.n_up + decision.n_dn
            decisions.append(decision)
        return decisions

