"""Reference model of Escallonia-GT."""

import math

# SIZES
CONDITIONS = 9
TILES = 16
TYPES = 4
TYPE_NAMES = ("mu", "eg", "tau", "jet")
SLOTS = 12
KEPT = 4
PERIOD = 25
LATENCY = 50
READOUT_DELAY = 56
READOUT_WORDS = 1 + TILES
MASS_MAX = (1 << 24) - 1
DR2_LIMIT = 511 * 511 + 128 * 128

# TABLES
COSH = [math.floor(1024 * math.cosh(2 * math.pi * k / 256) + 0.5) for k in range(512)]
COS = [math.floor(1024 * math.cos(2 * math.pi * k / 256) + 0.5) for k in range(256)]


# OBJECT WORD
def make_object(pt=0, eta=0, phi=0, quality=0, flags=0):
    return ((flags & 0x7) << 33) | ((quality & 0xF) << 29) | ((phi & 0xFF) << 21) \
        | ((eta & 0x1FF) << 12) | (pt & 0xFFF)


def obj_pt(word):
    return word & 0xFFF


def obj_eta(word):
    eta = (word >> 12) & 0x1FF
    return eta - 512 if eta & 0x100 else eta


def obj_phi(word):
    return (word >> 21) & 0xFF


def obj_quality(word):
    return (word >> 29) & 0xF


def obj_flags(word):
    return (word >> 33) & 0x7


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# PAIR ARITHMETIC
def delta_eta(a, b):
    return abs(obj_eta(a) - obj_eta(b))


def delta_phi(a, b):
    d = (obj_phi(a) - obj_phi(b)) % 256
    return d if d <= 128 else 256 - d


def pair_dr2(a, b):
    return delta_eta(a, b) ** 2 + delta_phi(a, b) ** 2


def pair_factor(a, b):
    return COSH[delta_eta(a, b)] - COS[delta_phi(a, b)]


def pair_mass(a, b):
    product = obj_pt(a) * obj_pt(b)
    return min(MASS_MAX, (product * pair_factor(a, b)) >> 10)


def mass_saturates(a, b):
    return ((obj_pt(a) * obj_pt(b) * pair_factor(a, b)) >> 10) > MASS_MAX


# RELEASES
# Release 1.2 adds qual_min in bits 31:28 of LEG_A_PT and LEG_B_PT. Release 1.1
# ignored writes to those bits and read them as zero, which selects the same
# pairs as qual_min 0.
RELEASES = ("1.1", "1.2")
RELEASE = "1.2"

# TILE REGISTERS
REG_TILE_TYPES = 0x00
REG_COND_ENABLE = 0x01
REG_COND_BASE = 0x40
LEG_A_PT, LEG_A_ETA, LEG_B_PT, LEG_B_ETA, DR2_MIN, DR2_MAX, MASS_MIN, MASS_MAX_REG = range(8)
FIELD_MASKS = {
    "1.1": (0x0FFF0FFF, 0x01FF01FF, 0x0FFF0FFF, 0x01FF01FF, 0x7FFFF, 0x7FFFF, 0xFFFFFF, 0xFFFFFF),
    "1.2": (0xFFFF0FFF, 0x01FF01FF, 0xFFFF0FFF, 0x01FF01FF, 0x7FFFF, 0x7FFFF, 0xFFFFFF, 0xFFFFFF),
}


def cond_addr(cond, reg):
    return REG_COND_BASE + 8 * cond + reg


def tile_register_mask(addr, conditions=CONDITIONS, release=RELEASE):
    """Writable bits of a tile register at word address addr; 0 for an unmapped address."""
    if addr == REG_TILE_TYPES:
        return 0xF
    if addr == REG_COND_ENABLE:
        return (1 << conditions) - 1
    if REG_COND_BASE <= addr < REG_COND_BASE + 8 * conditions:
        return FIELD_MASKS[release][(addr - REG_COND_BASE) % 8]
    return 0


class TileRegisters:
    """Register file of one tile, addressed by cfg_addr."""

    def __init__(self, conditions=CONDITIONS, release=RELEASE):
        self.conditions = conditions
        self.release = release
        self.values = {}

    def reset(self):
        self.values = {}

    def write(self, addr, data):
        mask = tile_register_mask(addr & 0xFF, self.conditions, self.release)
        if mask:
            self.values[addr & 0xFF] = data & mask

    def read(self, addr):
        return self.values.get(addr & 0xFF, 0)

    def program(self):
        return TileProgram.from_registers(self)


class Leg:
    def __init__(self, pt_min=0, pt_max=0, eta_min=0, eta_max=0, qual_min=0):
        self.pt_min = pt_min
        self.pt_max = pt_max
        self.eta_min = eta_min
        self.eta_max = eta_max
        self.qual_min = qual_min

    @classmethod
    def from_words(cls, pt_word, eta_word):
        return cls(pt_word & 0xFFF, (pt_word >> 16) & 0xFFF,
                   signed(eta_word, 9), signed(eta_word >> 16, 9), (pt_word >> 28) & 0xF)

    def words(self):
        return (((self.qual_min & 0xF) << 28) | ((self.pt_max & 0xFFF) << 16) | (self.pt_min & 0xFFF),
                ((self.eta_max & 0x1FF) << 16) | (self.eta_min & 0x1FF))

    def passes(self, word):
        pt = obj_pt(word)
        eta = obj_eta(word)
        return pt != 0 and self.pt_min <= pt <= self.pt_max and self.eta_min <= eta <= self.eta_max \
            and obj_quality(word) >= self.qual_min


class Condition:
    def __init__(self, enabled=False, leg_a=None, leg_b=None, dr2_min=0, dr2_max=0, mass_min=0, mass_max=0):
        self.enabled = enabled
        self.leg_a = leg_a or Leg()
        self.leg_b = leg_b or Leg()
        self.dr2_min = dr2_min
        self.dr2_max = dr2_max
        self.mass_min = mass_min
        self.mass_max = mass_max

    def register_words(self):
        """Words of the eight condition registers in address order."""
        a_pt, a_eta = self.leg_a.words()
        b_pt, b_eta = self.leg_b.words()
        return [a_pt, a_eta, b_pt, b_eta, self.dr2_min & 0x7FFFF, self.dr2_max & 0x7FFFF,
                self.mass_min & 0xFFFFFF, self.mass_max & 0xFFFFFF]

    def windows_pass(self, dr2, mass):
        return self.dr2_min <= dr2 <= self.dr2_max and self.mass_min <= mass <= self.mass_max


class TileProgram:
    """Decoded programming of one tile."""

    def __init__(self, type_a=0, type_b=0, conditions=None, count=CONDITIONS):
        self.type_a = type_a
        self.type_b = type_b
        self.conditions = conditions if conditions is not None else [Condition() for _ in range(count)]

    @classmethod
    def from_registers(cls, regs):
        types = regs.read(REG_TILE_TYPES)
        enable = regs.read(REG_COND_ENABLE)
        conditions = []
        for c in range(regs.conditions):
            words = [regs.read(cond_addr(c, r)) for r in range(8)]
            conditions.append(Condition(
                enabled=bool((enable >> c) & 1),
                leg_a=Leg.from_words(words[LEG_A_PT], words[LEG_A_ETA]),
                leg_b=Leg.from_words(words[LEG_B_PT], words[LEG_B_ETA]),
                dr2_min=words[DR2_MIN], dr2_max=words[DR2_MAX],
                mass_min=words[MASS_MIN], mass_max=words[MASS_MAX_REG]))
        return cls(types & 3, (types >> 2) & 3, conditions)

    def register_writes(self, skip_zero=False):
        """(cfg_addr, data) writes that program this tile from reset."""
        enable = sum(1 << c for c, cond in enumerate(self.conditions) if cond.enabled)
        writes = [(REG_TILE_TYPES, (self.type_b << 2) | self.type_a), (REG_COND_ENABLE, enable)]
        for c, cond in enumerate(self.conditions):
            for r, word in enumerate(cond.register_words()):
                writes.append((cond_addr(c, r), word))
        if skip_zero:
            writes = [w for w in writes if w[1] != 0]
        return writes

    @property
    def one_type(self):
        return self.type_a == self.type_b


# PAIR SCAN
ONE_TYPE_PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))
TWO_TYPE_PAIRS = tuple((i, j) for i in range(4) for j in range(4))


def scan_pairs(one_type):
    return ONE_TYPE_PAIRS if one_type else TWO_TYPE_PAIRS


def legs_pass(cond, one_type, a_obj_i, b_obj_j, a_obj_j=None, b_obj_i=None):
    if cond.leg_a.passes(a_obj_i) and cond.leg_b.passes(b_obj_j):
        return True
    if one_type:
        return cond.leg_a.passes(a_obj_j) and cond.leg_b.passes(b_obj_i)
    return False


class TileResult:
    def __init__(self, alg, record, best, stats):
        self.alg = alg          # bit c is condition c
        self.record = record    # 48-bit record
        self.best = best        # per condition (mass, i, j) or None
        self.stats = stats


# Faulty forms of the quality cut, for tile_crossing's quality_fault
QUALITY_FAULTS = ("ignored", "strict", "leg_a_only", "leg_b_only", "crossed", "low_bits", "high_bits")


def cut_levels(cond, quality_fault=None):
    """Least quality that leg A and leg B take, and the object bits read as quality."""
    level_a, level_b = cond.leg_a.qual_min, cond.leg_b.qual_min
    shift = 29
    if quality_fault == "ignored":
        level_a, level_b = 0, 0
    elif quality_fault == "strict":
        level_a, level_b = level_a + 1, level_b + 1
    elif quality_fault == "leg_a_only":
        level_b = 0
    elif quality_fault == "leg_b_only":
        level_a = 0
    elif quality_fault == "crossed":
        level_a, level_b = level_b, level_a
    elif quality_fault == "low_bits":
        shift = 28
    elif quality_fault == "high_bits":
        shift = 30
    return level_a, level_b, shift


def tile_crossing(program, objects_a, objects_b, reverse_legs=True, absent_fails=True, quality_fault=None):
    """Condition bits and record of one crossing.

    objects_a and objects_b are the four words of type A and of type B.  The keyword
    arguments switch off or break a rule on purpose; generators use them to confirm that
    a case tells the rule apart from its faulty form.
    """
    one_type = program.one_type
    pairs = scan_pairs(one_type)
    stats = {"pair_tie": 0, "cond_tie": 0, "reversed": 0, "saturated": 0, "deta511": 0,
             "dphi128": 0, "dphi_wrap": 0, "absent_open": 0}
    best = []
    alg = 0
    for c, cond in enumerate(program.conditions):
        winner = None
        level_a, level_b, shift = cut_levels(cond, quality_fault)
        if cond.enabled:
            for i, j in pairs:
                a, b = objects_a[i], objects_b[j]
                leg = _leg(cond.leg_a, a, absent_fails, level_a, shift) \
                    and _leg(cond.leg_b, b, absent_fails, level_b, shift)
                if one_type and reverse_legs and not leg:
                    leg = _leg(cond.leg_a, objects_a[j], absent_fails, level_a, shift) \
                        and _leg(cond.leg_b, objects_b[i], absent_fails, level_b, shift)
                    if leg:
                        stats["reversed"] += 1
                if not leg:
                    continue
                dr2 = pair_dr2(a, b)
                mass = pair_mass(a, b)
                if not cond.windows_pass(dr2, mass):
                    continue
                if obj_pt(a) == 0 or obj_pt(b) == 0:
                    stats["absent_open"] += 1
                if mass_saturates(a, b):
                    stats["saturated"] += 1
                if delta_eta(a, b) == 511:
                    stats["deta511"] += 1
                if delta_phi(a, b) == 128:
                    stats["dphi128"] += 1
                if abs(obj_phi(a) - obj_phi(b)) > 128:
                    stats["dphi_wrap"] += 1
                if winner is None or mass > winner[0]:
                    winner = (mass, i, j)
                elif mass == winner[0]:
                    stats["pair_tie"] += 1
        best.append(winner)
        if winner is not None:
            alg |= 1 << c

    record = 0
    chosen = None
    for c, winner in enumerate(best):
        if winner is None:
            continue
        if chosen is None or winner[0] > best[chosen][0]:
            chosen = c
        elif winner[0] == best[chosen][0]:
            stats["cond_tie"] += 1
    if chosen is not None:
        mass, i, j = best[chosen]
        a, b = objects_a[i], objects_b[j]
        record = (1 << 47) | (chosen << 43) | (i << 41) | (j << 39) | (mass << 15) \
            | (obj_quality(a) << 11) | (obj_quality(b) << 7) | (obj_flags(a) << 4) | (obj_flags(b) << 1)
    return TileResult(alg, record, best, stats)


def _leg(leg, word, absent_fails, qual_min, shift=29):
    if absent_fails and obj_pt(word) == 0:
        return False
    return leg.pt_min <= obj_pt(word) <= leg.pt_max and leg.eta_min <= obj_eta(word) <= leg.eta_max \
        and ((word >> shift) & 0xF) >= qual_min


def tile_from_beats(program, beats, **faults):
    """Tile result from the four broadcast beats (four words each) of a crossing."""
    return tile_crossing(program, beats[program.type_a], beats[program.type_b], **faults)


# SORTER
def sort_type(slots):
    """The four highest-pT words of twelve slots, descending; equal pT keeps the lower slot first."""
    order = sorted(range(len(slots)), key=lambda s: (-obj_pt(slots[s]), s))
    kept = [slots[s] if obj_pt(slots[s]) else 0 for s in order[:KEPT]]
    return kept + [0] * (KEPT - len(kept))


def beat_data(words):
    """144-bit broadcast data, object k in bits 36k+35:36k."""
    data = 0
    for k, word in enumerate(words):
        data |= (word & ((1 << 36) - 1)) << (36 * k)
    return data


def beat_words(data):
    return [(data >> (36 * k)) & ((1 << 36) - 1) for k in range(KEPT)]


# BLOCK REGISTER MAP
ADDR_ID = 0x0000
ADDR_STATUS = 0x0004
ADDR_ALIGN_ERROR = 0x0100
ADDR_DROP_COUNT = 0x0104
ADDR_CROSSING = 0x0108
ADDR_TILE_BASE = 0x4000
TILE_WINDOW = 0x400


def tile_address(tile, cfg_addr):
    return ADDR_TILE_BASE + TILE_WINDOW * tile + 4 * cfg_addr


class Block:
    """Port-level model of escallonia_gt on core_clk, one call of step() a cycle.

    Cycle numbers count calls of step(); the core domain is taken as out of reset
    from the first call.  Register accesses go through write() and read().
    """

    def __init__(self, conditions=CONDITIONS, release=RELEASE):
        self.conditions = conditions
        self.release = release
        self.tiles = [TileRegisters(conditions, release) for _ in range(TILES)]
        self.cycle = 0
        self.aligned_at = None
        self.align_error = 0
        self.drop_count = [0] * TYPES
        self.slots = [[0] * SLOTS for _ in range(TYPES)]
        self.alg_bits = 0
        self.schedule = {}
        self.results = []

    # registers
    def write(self, addr, data):
        addr &= 0xFFFF
        data &= 0xFFFFFFFF
        if addr == ADDR_ALIGN_ERROR:
            self.align_error &= ~data & 0xF
        elif addr == ADDR_DROP_COUNT:
            self.drop_count = [0] * TYPES
        elif ADDR_TILE_BASE <= addr < ADDR_TILE_BASE + TILES * TILE_WINDOW:
            tile, offset = divmod(addr - ADDR_TILE_BASE, TILE_WINDOW)
            self.tiles[tile].write(offset >> 2, data)

    def read(self, addr):
        addr &= 0xFFFF
        if addr == ADDR_ID:
            return (0x4754 << 16) | (self.conditions << 8) | TILES
        if addr == ADDR_STATUS:
            return 0
        if addr == ADDR_ALIGN_ERROR:
            return self.align_error
        if addr == ADDR_DROP_COUNT:
            return sum(count << (8 * t) for t, count in enumerate(self.drop_count))
        if addr == ADDR_CROSSING:
            if self.aligned_at is None:
                return 0
            return (1 << 16) | (((self.cycle - self.aligned_at) // PERIOD) % 4096)
        if ADDR_TILE_BASE <= addr < ADDR_TILE_BASE + TILES * TILE_WINDOW:
            tile, offset = divmod(addr - ADDR_TILE_BASE, TILE_WINDOW)
            return self.tiles[tile].read(offset >> 2)
        return 0

    # cycles
    def step(self, ports):
        """ports: four (valid, soc, data) tuples for mu, eg, tau, jet in this cycle.

        Returns the outputs seen on the pins in this cycle.
        """
        n = self.cycle
        if self.aligned_at is None and any(soc for _, soc, _ in ports):
            self.aligned_at = n
        if self.aligned_at is not None:
            phase = (n - self.aligned_at) % PERIOD
            crossing = (n - self.aligned_at) // PERIOD
            for t, (valid, soc, data) in enumerate(ports):
                if soc and phase != 0:
                    self.align_error |= 1 << t
                if phase < SLOTS:
                    self.slots[t][phase] = data if valid else 0
                elif valid:
                    self.drop_count[t] = min(255, self.drop_count[t] + 1)
            if phase == SLOTS - 1:
                self._finish_crossing(crossing, n - phase)

        outputs = {"alg_valid": 0, "alg_bits": self.alg_bits, "ro_valid": 0, "ro_first": 0, "ro_data": 0}
        for kind, value in self.schedule.pop(n, []):
            if kind == "alg":
                self.alg_bits = value
                outputs["alg_valid"] = 1
                outputs["alg_bits"] = value
            elif kind == "header":
                crossing_number, hits = value
                outputs.update(ro_valid=1, ro_first=1,
                               ro_data=(crossing_number << 48) | (hits << 32) | (self.align_error << 28))
            else:
                outputs.update(ro_valid=1, ro_data=value)
        self.cycle += 1
        return outputs

    def _finish_crossing(self, crossing, start):
        sorted_objects = [sort_type(self.slots[t]) for t in range(TYPES)]
        alg = 0
        records = []
        for t, regs in enumerate(self.tiles):
            result = tile_from_beats(regs.program(), sorted_objects)
            alg |= result.alg << (self.conditions * t)
            records.append(result.record)
        number = crossing % 4096
        hits = sum(((record >> 47) & 1) << t for t, record in enumerate(records))
        self.results.append({"crossing": crossing, "start": start, "objects": sorted_objects,
                             "alg": alg, "records": records})
        self._at(start + LATENCY, ("alg", alg))
        self._at(start + READOUT_DELAY, ("header", (number, hits)))
        for t, record in enumerate(records):
            self._at(start + READOUT_DELAY + 1 + t, ("record", (t << 60) | (number << 48) | record))

    def _at(self, cycle, event):
        self.schedule.setdefault(cycle, []).append(event)


def crossing_readout(crossing, alg_records, align_error=0):
    """Expected 17 readout words of a crossing from its tile records."""
    number = crossing % 4096
    hits = sum(((record >> 47) & 1) << t for t, record in enumerate(alg_records))
    words = [(number << 48) | (hits << 32) | ((align_error & 0xF) << 28)]
    words += [(t << 60) | (number << 48) | record for t, record in enumerate(alg_records)]
    return words
