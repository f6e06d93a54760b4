#!/usr/bin/env python3
"""Write the block and tile test cases under tests/cases from the reference model."""

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gt_model as gm  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
WORD_MASK = (1 << 36) - 1
ALL_TYPE_PAIRS = [(a, b) for b in range(gm.TYPES) for a in range(gm.TYPES)]


class CoverageError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CoverageError(message)


# OBJECTS
def realistic_object(r, high_share=0.15):
    if r.random() < high_share:
        pt = r.randint(200, 4095)
    else:
        pt = min(199, 1 + int(r.expovariate(1 / 25)))
    eta = max(-256, min(255, int(r.gauss(0, 110))))
    return gm.make_object(pt, eta, r.randrange(256), r.randrange(16), r.randrange(8))


def dense_object(r):
    return gm.make_object(r.randrange(4096), r.randint(-256, 255), r.randrange(256), r.randrange(16), r.randrange(8))


def absent_junk(r):
    """Word of pT zero with other fields set."""
    return r.getrandbits(36) & ~0xFFF


def requalify(word, r):
    """Same kinematics, new quality and flags."""
    quality = (gm.obj_quality(word) + r.randint(1, 15)) % 16
    flags = (gm.obj_flags(word) + r.randint(1, 7)) % 8
    return (word & ((1 << 29) - 1)) | (quality << 29) | (flags << 33)


def fill_slots(r, objects, junk_share=0.3):
    """Twelve (valid, data) slots holding the objects at random places."""
    places = r.sample(range(gm.SLOTS), len(objects))
    slots = []
    for s in range(gm.SLOTS):
        if s in places:
            slots.append((1, objects[places.index(s)]))
        elif r.random() < junk_share:
            slots.append((0, r.getrandbits(36)))
        else:
            slots.append((0, 0))
    return slots


def slot_words(slots):
    return [data if valid else 0 for valid, data in slots]


def realistic_crossing(r, high_share=0.15):
    types = []
    for _ in range(gm.TYPES):
        count = r.choices(range(13), weights=[6, 8, 9, 9, 8, 6, 4, 3, 2, 1, 1, 1, 2])[0]
        objects = [realistic_object(r, high_share) for _ in range(count)]
        if count < gm.SLOTS and r.random() < 0.1:
            objects.append(absent_junk(r))
        types.append(fill_slots(r, objects))
    return types


def requalified_crossing(r, previous):
    """Crossing with the previous one's kinematics and slots, quality and flags changed."""
    return [[(valid, requalify(data, r) if valid else data) for valid, data in slots] for slots in previous]


def workload_crossings(r, count):
    crossings = []
    for k in range(count):
        if k % 2 == 1:
            crossings.append(requalified_crossing(r, crossings[-1]))
        else:
            crossings.append(realistic_crossing(r))
    return crossings


# CONDITIONS
def pair_entries(program, beats):
    one_type = program.one_type
    objects_a = beats[program.type_a]
    objects_b = beats[program.type_b]
    entries = []
    for i, j in gm.scan_pairs(one_type):
        a, b = objects_a[i], objects_b[j]
        entries.append((a, b, objects_a[j], objects_b[i], gm.pair_dr2(a, b), gm.pair_mass(a, b)))
    return entries


def condition_hits(cond, one_type, entries):
    for a, b, a_rev, b_rev, dr2, mass in entries:
        if not cond.windows_pass(dr2, mass):
            continue
        if cond.leg_a.passes(a) and cond.leg_b.passes(b):
            return True
        if one_type and cond.leg_a.passes(a_rev) and cond.leg_b.passes(b_rev):
            return True
    return False


def realistic_leg(r):
    pt_min = r.choice([0, 1, 5, 10, 15, 20, 30, 40, 60, 100, 200])
    pt_max = 4095 if r.random() < 0.8 else min(4095, pt_min + r.randint(20, 1500))
    shape = r.random()
    if shape < 0.55:
        eta_min, eta_max = -256, 255
    elif shape < 0.85:
        reach = r.randint(30, 220)
        eta_min, eta_max = -reach, reach
    else:
        eta_min = r.randint(-256, 200)
        eta_max = r.randint(eta_min, 255)
    return gm.Leg(pt_min, pt_max, eta_min, eta_max)


def realistic_condition(r, entries_by_crossing, enabled_share=0.85):
    masses = sorted(e[5] for entries in entries_by_crossing for e in entries) or [0]
    dr2s = sorted(e[4] for entries in entries_by_crossing for e in entries) or [0]
    cond = gm.Condition(enabled=r.random() < enabled_share, leg_a=realistic_leg(r), leg_b=realistic_leg(r))
    cond.dr2_min = 0 if r.random() < 0.6 else r.choice(dr2s)
    cond.dr2_max = 0x7FFFF if r.random() < 0.6 else max(cond.dr2_min, r.choice(dr2s))
    cond.mass_min = 0 if r.random() < 0.3 else r.choice(masses)
    cond.mass_max = gm.MASS_MAX if r.random() < 0.6 else max(cond.mass_min, r.choice(masses))
    return cond


def tune_condition(r, maker, one_type, entries_by_crossing, low=0.15, high=0.85, attempts=60):
    """Draw conditions until one fires in a share of crossings between low and high."""
    count = max(1, len(entries_by_crossing))
    cond = None
    for _ in range(attempts):
        cond = maker()
        probe = gm.Condition(True, cond.leg_a, cond.leg_b, cond.dr2_min, cond.dr2_max, cond.mass_min, cond.mass_max)
        share = sum(condition_hits(probe, one_type, entries) for entries in entries_by_crossing) / count
        if low <= share <= high:
            return cond
    return cond


def tuned_program(r, type_a, type_b, beats_by_crossing, conditions, programmed=None, enabled_share=0.85):
    program = gm.TileProgram(type_a, type_b, count=conditions)
    entries = [pair_entries(program, beats) for beats in beats_by_crossing]
    chosen = range(conditions) if programmed is None else programmed
    for c in chosen:
        program.conditions[c] = tune_condition(
            r, lambda: realistic_condition(r, entries, enabled_share), program.one_type, entries)
    return program


def open_leg():
    return gm.Leg(0, 4095, -256, 255)


def open_condition(enabled=True):
    return gm.Condition(enabled, open_leg(), open_leg(), 0, 0x7FFFF, 0, gm.MASS_MAX)


def random_leg(r):
    pt_a, pt_b = r.randrange(4096), r.randrange(4096)
    eta_a, eta_b = r.randint(-256, 255), r.randint(-256, 255)
    if r.random() < 0.8:
        pt_a, pt_b = sorted((pt_a, pt_b))
        eta_a, eta_b = sorted((eta_a, eta_b))
    if r.random() < 0.4:
        pt_a = r.randrange(64)
    if r.random() < 0.4:
        pt_b = 4095
    return gm.Leg(pt_a, pt_b, eta_a, eta_b)


def boundary_condition(r, entries_by_crossing):
    """Windows whose limits equal values that the crossings hold, so that pairs sit on the limits."""
    pairs = [e for entries in entries_by_crossing for e in entries if gm.obj_pt(e[0]) and gm.obj_pt(e[1])]
    if not pairs:
        return random_condition(r)
    objects = [w for e in pairs for w in e[:2]]

    def leg():
        pts = sorted((gm.obj_pt(r.choice(objects)), gm.obj_pt(r.choice(objects))))
        etas = sorted((gm.obj_eta(r.choice(objects)), gm.obj_eta(r.choice(objects))))
        if r.random() < 0.5:
            pts[r.randrange(2)] = (0, 4095)[r.randrange(2)] if r.random() < 0.3 else pts[0]
        return gm.Leg(pts[0], max(pts), etas[0] if r.random() < 0.7 else -256, etas[1] if r.random() < 0.7 else 255)

    dr2 = sorted((r.choice(pairs)[4], r.choice(pairs)[4]))
    mass = sorted((r.choice(pairs)[5], r.choice(pairs)[5]))
    if r.random() < 0.4:
        dr2 = [dr2[0], 0x7FFFF] if r.random() < 0.5 else [0, dr2[1]]
    if r.random() < 0.4:
        mass = [mass[0], gm.MASS_MAX] if r.random() < 0.5 else [0, mass[1]]
    return gm.Condition(r.random() < 0.9, leg(), leg(), dr2[0], dr2[1], mass[0], mass[1])


def random_condition(r):
    dr2 = sorted((r.randrange(1 << 19), r.randrange(1 << 19)))
    mass = sorted((r.randrange(1 << 24), r.randrange(1 << 24)))
    if r.random() < 0.5:
        dr2[0] = r.randrange(2000)
    if r.random() < 0.5:
        mass[0] = r.randrange(1 << r.randint(1, 20))
    return gm.Condition(r.random() < 0.85, random_leg(r), random_leg(r), dr2[0], dr2[1], mass[0], mass[1])


def uneven_condition(r):
    """Disjoint leg windows, so that at most one leg assignment of a pair can pass."""
    split = r.choice([20, 30, 50, 80])
    low = gm.Leg(r.choice([1, 3, 8]), split - 1, -256, 255)
    high = gm.Leg(split, 4095, -256, 255)
    if r.random() < 0.3:
        reach = r.randint(40, 120)
        low = gm.Leg(1, 4095, -reach, reach)
        high = gm.Leg(1, 4095, reach + 1, 255)
    leg_a, leg_b = (low, high) if r.random() < 0.75 else (high, low)
    return gm.Condition(True, leg_a, leg_b, 0, 0x7FFFF, r.choice([0, 0, 100, 1000]), gm.MASS_MAX)


# CONFIGURATION WRITES
def with_junk(r, addr, data, conditions, share):
    if r.random() >= share:
        return data
    return data | (r.getrandbits(32) & ~gm.tile_register_mask(addr, conditions) & 0xFFFFFFFF)


def unmapped_tile_addresses(conditions):
    first_free = gm.REG_COND_BASE + 8 * conditions
    addresses = [0x02, 0x03, 0x3F]
    if first_free <= 0xFF:
        addresses += [first_free, 0xFF]
    return addresses


def disabled_conditions(name, conditions):
    return sorted({c % conditions for c in DISABLED.get(name, ())})


def disable_listed(program, name):
    for c in disabled_conditions(name, len(program.conditions)):
        program.conditions[c].enabled = False


def tile_writes(r, program, conditions, junk_share=0.0, skip_zero=False, unmapped=0):
    writes = []
    for addr, data in program.register_writes(skip_zero=skip_zero):
        writes.append((addr, with_junk(r, addr, data, conditions, junk_share)))
    free = unmapped_tile_addresses(conditions)
    for _ in range(unmapped):
        writes.insert(r.randrange(len(writes) + 1), (r.choice(free), r.getrandbits(32)))
    return writes


# FILE TEXT
def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def meta_text(conditions, writes, crossings):
    return hex_lines([conditions, writes, crossings], 8)


# Negative numbers count from the last condition, so that every size keeps them.
DISABLED = {"onetype": (4, -1), "absent": (2, 6), "extremes": (5,), "uneven": (-1, -4), "ties": (4, 6),
            "ties2": (0, 7), "random": (3, -1), "bounds": (1, -2), "workload": (6,)}


class TileCase:
    def __init__(self, name, program, beats_by_crossing, writes, conditions):
        self.name = name
        self.program = program
        self.beats_by_crossing = beats_by_crossing
        self.writes = writes
        self.conditions = conditions
        regs = gm.TileRegisters(conditions)
        for addr, data in writes:
            regs.write(addr, data)
        self.applied = regs.program()
        self.results = [gm.tile_from_beats(self.applied, beats) for beats in beats_by_crossing]

        # conditions left disabled on purpose must fire once enabled
        for c in disabled_conditions(name, conditions):
            require(not self.applied.conditions[c].enabled, f"tile_{name}: condition {c} is enabled")
            enabled = gm.TileRegisters(conditions)
            for addr, data in writes:
                enabled.write(addr, data | (1 << c) if addr == gm.REG_COND_ENABLE else data)
            fired = sum((gm.tile_from_beats(enabled.program(), beats).alg >> c) & 1 for beats in beats_by_crossing)
            require(fired > 0, f"tile_{name}: disabled condition {c} would never fire")

    def faulty(self, **faults):
        return [gm.tile_from_beats(self.applied, beats, **faults) for beats in self.beats_by_crossing]

    def differing(self, faulty_results):
        return sum((good.alg, good.record) != (bad.alg, bad.record)
                   for good, bad in zip(self.results, faulty_results))

    def stat(self, key):
        return sum(result.stats[key] for result in self.results)

    def files(self):
        alg_digits = (self.conditions + 3) // 4
        beats = [gm.beat_data(words) for beats in self.beats_by_crossing for words in beats]
        return {
            "meta.hex": meta_text(self.conditions, len(self.writes), len(self.beats_by_crossing)),
            "config.hex": hex_lines([(addr << 32) | data for addr, data in self.writes], 10),
            "beats.hex": hex_lines(beats, 36),
            "alg.hex": hex_lines([result.alg for result in self.results], alg_digits),
            "record.hex": hex_lines([result.record for result in self.results], 12),
        }

    def summary(self):
        hits = sum(result.record >> 47 for result in self.results)
        conds = sorted({(result.record >> 43) & 0xF for result in self.results if result.record >> 47})
        return (f"tile_{self.name}: types {self.program.type_a},{self.program.type_b}, "
                f"{len(self.writes)} writes, {len(self.results)} crossings, {hits} with a hit, "
                f"winning conditions {conds}")


class TopCase:
    def __init__(self, name, programs, crossings, writes, conditions, start=7):
        self.name = name
        self.programs = programs
        self.crossings = crossings
        self.writes = writes
        self.conditions = conditions
        self._run(start)

    def _run(self, start):
        block = gm.Block(self.conditions)
        for addr, data in self.writes:
            block.write(addr, data)
        self.alg = []
        self.readout = []
        alg_cycles = []
        header_cycles = []
        idle = [(0, 0, 0)] * gm.TYPES
        total = start + gm.PERIOD * len(self.crossings) + gm.READOUT_DELAY + gm.READOUT_WORDS
        for n in range(total):
            offset = n - start
            k, phase = divmod(offset, gm.PERIOD)
            if offset >= 0 and k < len(self.crossings) and phase < gm.SLOTS:
                ports = [(valid, int(phase == 0), data) for valid, data in
                         (self.crossings[k][t][phase] for t in range(gm.TYPES))]
            else:
                ports = idle
            outputs = block.step(ports)
            if outputs["alg_valid"]:
                alg_cycles.append(n)
                self.alg.append(outputs["alg_bits"])
            if outputs["ro_valid"]:
                if outputs["ro_first"]:
                    header_cycles.append(n)
                self.readout.append(outputs["ro_data"])
        self.block = block

        # crossings after the case are empty and still run, so keep the case's own
        count = len(self.crossings)
        alg_cycles = alg_cycles[:count]
        header_cycles = header_cycles[:count]
        self.alg = self.alg[:count]
        self.readout = self.readout[:gm.READOUT_WORDS * count]

        # latency and readout placement
        require(alg_cycles == [start + gm.PERIOD * k + gm.LATENCY for k in range(count)],
                f"{self.name}: algorithm word cycles {alg_cycles[:3]}...")
        require(header_cycles == [start + gm.PERIOD * k + gm.READOUT_DELAY for k in range(count)],
                f"{self.name}: readout header cycles")
        require(len(self.readout) == gm.READOUT_WORDS * count, f"{self.name}: readout length")

        # the block's tiles against tile results from the sorted beats
        for k in range(count):
            beats = [gm.sort_type(slot_words(self.crossings[k][t])) for t in range(gm.TYPES)]
            records = []
            alg = 0
            for t in range(gm.TILES):
                tile = gm.tile_from_beats(block.tiles[t].program(), beats)
                records.append(tile.record)
                alg |= tile.alg << (self.conditions * t)
            require(alg == self.alg[k], f"{self.name}: crossing {k} algorithm word")
            words = gm.crossing_readout(k, records)
            require(words == self.readout[gm.READOUT_WORDS * k:gm.READOUT_WORDS * (k + 1)],
                    f"{self.name}: crossing {k} readout")

    def beats(self, k):
        return [gm.sort_type(slot_words(self.crossings[k][t])) for t in range(gm.TYPES)]

    def tile_results(self, **faults):
        results = []
        for k in range(len(self.crossings)):
            beats = self.beats(k)
            results.append([gm.tile_from_beats(self.block.tiles[t].program(), beats, **faults)
                            for t in range(gm.TILES)])
        return results

    def files(self):
        objects = []
        for crossing in self.crossings:
            for s in range(gm.SLOTS):
                line = 0
                for t in range(gm.TYPES):
                    valid, data = crossing[t][s]
                    line |= ((valid << 36) | (data & WORD_MASK)) << (37 * t)
                objects.append(line)
        alg_digits = gm.TILES * self.conditions // 4
        return {
            "meta.hex": meta_text(self.conditions, len(self.writes), len(self.crossings)),
            "config.hex": hex_lines([(addr << 32) | data for addr, data in self.writes], 12),
            "objects.hex": hex_lines(objects, 37),
            "alg.hex": hex_lines(self.alg, alg_digits),
            "readout.hex": hex_lines(self.readout, 16),
        }

    def summary(self):
        records = [self.readout[17 * k + 1 + t] for k in range(len(self.crossings)) for t in range(gm.TILES)]
        hits = sum((word >> 47) & 1 for word in records)
        fired = sum(bin(word).count("1") for word in self.alg)
        return (f"{self.name}: {len(self.writes)} writes, {len(self.crossings)} crossings, "
                f"{hits} tile records with a hit, {fired} algorithm bits set")


def top_writes(r, programs, conditions, junk_share=0.0, unmapped=0):
    writes = []
    for t, program in enumerate(programs):
        for addr, data in tile_writes(r, program, conditions, junk_share, skip_zero=True):
            writes.append((gm.tile_address(t, addr), data))
    free = [gm.tile_address(r.randrange(gm.TILES), addr) for addr in unmapped_tile_addresses(conditions)]
    free += [0x0200, 0x3FFC, 0x8000, 0xFFFC]
    for _ in range(unmapped):
        writes.insert(r.randrange(len(writes) + 1), (r.choice(free), r.getrandbits(32)))
    return writes


# Tiles that work on one type in each case. Together they hold every tile once, so that a fault
# of one tile's scanner shows in some case.
ONE_TYPE_TILES = {"workload": (0, 5, 10, 15), "absent": (1, 6, 11, 12), "uneven": (2, 7, 8, 13),
                  "random": (3, 14), "extremes": (4, 9)}


def placed_programs(r, conditions, name, two_type, make):
    """Programs for the case's one-type tiles and for two_type other tiles at random places, with
    random type pairs; the other tiles keep their reset values.

    Only the workload programs every tile. The other cases program fewer, because the bench
    spends most of their run on register writes.
    """
    programs = [gm.TileProgram(count=conditions) for _ in range(gm.TILES)]
    one_type = ONE_TYPE_TILES[name]
    same = r.sample(range(gm.TYPES), len(one_type))
    others = r.sample([t for t in range(gm.TILES) if t not in one_type], two_type)
    pairs = r.sample([(a, b) for a, b in ALL_TYPE_PAIRS if a != b], two_type)
    placed = [(t, (a, a)) for t, a in zip(one_type, same)] + list(zip(others, pairs))
    for n, (tile, (a, b)) in enumerate(sorted(placed)):
        programs[tile] = make(n, a, b)
    return programs


def top_beats(crossings):
    return [[gm.sort_type(slot_words(crossing[t])) for t in range(gm.TYPES)] for crossing in crossings]


# TOP CASES
def top_workload(conditions):
    r = random.Random(1001)
    crossings = workload_crossings(r, 100)
    beats = top_beats(crossings)

    # every condition of every tile programmed, so that each tile's registers matter
    programs = placed_programs(r, conditions, "workload", 12,
                               lambda n, a, b: tuned_program(r, a, b, beats, conditions))
    case = TopCase("workload", programs, crossings, top_writes(r, programs, conditions), conditions)

    # records that change only in quality and flags between consecutive crossings
    results = case.tile_results()
    requalified = 0
    for k in range(1, len(results)):
        for t in range(gm.TILES):
            now, before = results[k][t].record, results[k - 1][t].record
            if now >> 47 and now >> 15 == before >> 15 and now != before:
                requalified += 1
    require(requalified >= 20, f"workload: only {requalified} records differ in quality and flags alone")
    return case


def top_absent(conditions):
    r = random.Random(1002)
    crossings = []
    for k in range(8):
        types = []
        for t in range(gm.TYPES):
            if k < 2:
                objects = [] if k == 0 else [absent_junk(r) for _ in range(r.randint(1, 4))]
            elif k < 6:
                objects = [realistic_object(r)]
            else:
                objects = [realistic_object(r)] if (k + t) % 2 else []
            types.append(fill_slots(r, objects, junk_share=0.8))
        crossings.append(types)

    # every type on each leg, one type and two
    def make(n, a, b):
        program = gm.TileProgram(a, b, count=conditions)
        program.conditions[0] = open_condition()
        program.conditions[conditions - 1] = open_condition()
        program.conditions[r.randrange(1, conditions - 1)] = gm.Condition(
            True, gm.Leg(0, 0, -256, 255), gm.Leg(0, 4095, -256, 255), 0, 0x7FFFF, 0, gm.MASS_MAX)
        return program

    programs = placed_programs(r, conditions, "absent", 4, make)
    case = TopCase("absent", programs, crossings, top_writes(r, programs, conditions), conditions)
    faulty = case.tile_results(absent_fails=False)
    good = case.tile_results()
    differ = sum(g.record != f.record or g.alg != f.alg for gk, fk in zip(good, faulty) for g, f in zip(gk, fk))
    require(differ >= 20, f"absent: only {differ} tile results tell absent objects apart")
    return case


EXTREME_ETA = (-256, 255, 0, -1, 1, -255, 254)
EXTREME_PHI = (0, 128, 255, 1, 127, 129)
EXTREME_PT = (4095, 4094, 1, 2048, 3000)


def extreme_object(r):
    return gm.make_object(r.choice(EXTREME_PT), r.choice(EXTREME_ETA), r.choice(EXTREME_PHI),
                          r.randrange(16), r.randrange(8))


def extreme_crossing(r):
    types = []
    for _ in range(gm.TYPES):
        objects = [extreme_object(r) for _ in range(r.randint(2, 6))]
        types.append(fill_slots(r, objects))
    return types


def fixed_extreme_crossings():
    """Hand-placed pairs: eta -256 against +255, phi 0 against 128 and 255, products that saturate."""
    crossings = []
    plans = [
        [(4095, -256, 0), (4095, 255, 128), (1, 0, 255), (2048, 0, 0)],
        [(1, -256, 0), (1, 255, 128), (1, -256, 255), (1, 255, 0)],
        [(4095, 0, 0), (4095, 0, 128), (4095, 0, 255), (4095, 0, 1)],
        [(3000, 255, 255), (2, -256, 0), (4095, -256, 128), (4094, 255, 127)],
    ]
    for plan in plans:
        types = []
        for t in range(gm.TYPES):
            objects = [gm.make_object(pt, eta, phi, (t + 3 * i) % 16, (i + t) % 8)
                       for i, (pt, eta, phi) in enumerate(plan)]
            types.append([(1, word) for word in objects] + [(0, 0)] * (gm.SLOTS - len(objects)))
        crossings.append(types)
    return crossings


def extreme_conditions(conditions):
    full = (-256, 255)
    conds = [
        open_condition(),
        gm.Condition(True, open_leg(), open_leg(), 0, 0x7FFFF, gm.MASS_MAX, gm.MASS_MAX),
        gm.Condition(True, open_leg(), open_leg(), 0, 0x7FFFF, 0, gm.MASS_MAX - 1),
        gm.Condition(True, open_leg(), open_leg(), gm.DR2_LIMIT, gm.DR2_LIMIT, 0, gm.MASS_MAX),
        gm.Condition(True, open_leg(), open_leg(), 0, gm.DR2_LIMIT - 1, 0, gm.MASS_MAX),
        gm.Condition(True, gm.Leg(0, 4095, -256, -256), gm.Leg(0, 4095, 255, 255), 0, 0x7FFFF, 0, gm.MASS_MAX),
        gm.Condition(True, gm.Leg(4095, 4095, *full), gm.Leg(4095, 4095, *full), 0, 0x7FFFF, 0, gm.MASS_MAX),
        gm.Condition(True, gm.Leg(1, 1, *full), gm.Leg(0, 4095, *full), 128 * 128, 128 * 128, 0, gm.MASS_MAX),
        gm.Condition(True, gm.Leg(1, 4095, -1, 0), gm.Leg(1, 4095, 0, 1), 1, 1, 0, gm.MASS_MAX),
        gm.Condition(True, gm.Leg(100, 50, *full), open_leg(), 0, 0x7FFFF, 0, gm.MASS_MAX),
        gm.Condition(True, open_leg(), gm.Leg(1, 4095, 10, -10), 0, 0x7FFFF, 0, gm.MASS_MAX),
        gm.Condition(True, open_leg(), open_leg(), 0, 0x7FFFF, 1, 1),
        gm.Condition(True, open_leg(), open_leg(), 0, 0x7FFFF, 0x7FFFFF, 0x800000),
        gm.Condition(True, open_leg(), open_leg(), 0x40000, 0x7FFFF, 0, gm.MASS_MAX),
        gm.Condition(True, gm.Leg(4094, 4095, *full), gm.Leg(1, 2, *full), 0, 0x7FFFF, 140000, 150000),
        gm.Condition(False, open_leg(), open_leg(), 0, 0x7FFFF, 0, gm.MASS_MAX),
    ]
    return conds


def extreme_program(r, a, b, conditions, rotate, programmed=None):
    pool = extreme_conditions(conditions)
    order = pool[rotate % len(pool):] + pool[:rotate % len(pool)]
    program = gm.TileProgram(a, b, count=conditions)
    places = sorted(r.sample(range(conditions), programmed or conditions))
    for n, c in enumerate(places):
        program.conditions[c] = order[n % len(order)]
    return program


def top_extremes(conditions):
    r = random.Random(1003)
    crossings = fixed_extreme_crossings() + [extreme_crossing(r) for _ in range(12)]
    # eight tiles of six conditions, rotated by five, hold every extreme condition
    programs = placed_programs(r, conditions, "extremes", 6,
                               lambda n, a, b: extreme_program(r, a, b, conditions, 5 * n, 6))
    case = TopCase("extremes", programs, crossings, top_writes(r, programs, conditions, 0.5, 4), conditions)
    stats = {}
    for row in case.tile_results():
        for result in row:
            for key, value in result.stats.items():
                stats[key] = stats.get(key, 0) + value
    for key in ("saturated", "deta511", "dphi128", "dphi_wrap"):
        require(stats[key] > 0, f"extremes: no passing pair with {key}")
    return case


def uneven_crossing(r):
    types = []
    for _ in range(gm.TYPES):
        objects = [gm.make_object(r.choice([r.randint(1, 19), r.randint(20, 120)]), r.randint(-200, 200),
                                  r.randrange(256), r.randrange(16), r.randrange(8))
                   for _ in range(r.randint(2, 4))]
        types.append(fill_slots(r, objects))
    return types


def top_uneven(conditions):
    r = random.Random(1004)
    crossings = [uneven_crossing(r) for _ in range(16)]

    # The legs are reversed only in one-type tiles, and must never be in the others. A one-type
    # tile also gets a condition that only a pair of an object with itself could pass.
    def make(n, a, b):
        program = gm.TileProgram(a, b, count=conditions)
        chosen = r.sample(range(conditions), 7)
        for c in chosen[:6]:
            program.conditions[c] = uneven_condition(r)
        if a == b:
            program.conditions[chosen[6]] = gm.Condition(True, open_leg(), open_leg(), 0, 0, 0, 0)
        return program

    programs = placed_programs(r, conditions, "uneven", 4, make)
    case = TopCase("uneven", programs, crossings, top_writes(r, programs, conditions), conditions)
    good = case.tile_results()
    faulty = case.tile_results(reverse_legs=False)
    differ = sum(g.alg != f.alg for gk, fk in zip(good, faulty) for g, f in zip(gk, fk))
    require(differ >= 20, f"uneven: only {differ} results need the reversed leg assignment")
    return case


def dense_crossing(r):
    types = []
    for _ in range(gm.TYPES):
        count = r.randint(8, 12)
        objects = [dense_object(r) for _ in range(count)]
        types.append(fill_slots(r, objects, junk_share=0.9))
    return types


def top_random(conditions):
    r = random.Random(1005)
    crossings = [dense_crossing(r) for _ in range(16)]
    beats = top_beats(crossings)

    def make(n, a, b):
        program = gm.TileProgram(a, b, count=conditions)
        entries = [pair_entries(program, crossing) for crossing in beats]
        for c in r.sample(range(conditions), r.randint(4, conditions // 2 + 2)):
            maker = (lambda: boundary_condition(r, entries)) if r.random() < 0.5 else (lambda: random_condition(r))
            program.conditions[c] = tune_condition(r, maker, a == b, entries, 0.05, 0.95, 20)
        return program

    programs = placed_programs(r, conditions, "random", 6, make)
    writes = top_writes(r, programs, conditions, 0.7, 8)
    return TopCase("random", programs, crossings, writes, conditions)


# TILE CASES
def tile_workload(conditions, name="workload", types=(1, 3), seed=2001, count=40):
    r = random.Random(seed)
    crossings = workload_crossings(r, count)
    if types[0] == types[1]:
        for k in (5, 6, 17):
            crossings[k][types[0]] = fill_slots(r, [realistic_object(r)] if k != 5 else [])
    beats = top_beats(crossings)
    program = tuned_program(r, types[0], types[1], beats, conditions)
    disable_listed(program, name)
    writes = tile_writes(r, program, conditions, junk_share=0.3)
    case = TileCase(name, program, beats, writes, conditions)
    requalified = sum(1 for k in range(1, count)
                      if case.results[k].record >> 47
                      and case.results[k].record >> 15 == case.results[k - 1].record >> 15
                      and case.results[k].record != case.results[k - 1].record)
    require(requalified >= 5, f"tile_{name}: only {requalified} records differ in quality and flags alone")
    return case


def tile_absent(conditions):
    r = random.Random(2002)
    type_a, type_b = 0, 2
    beats_by_crossing = []
    for k in range(12):
        beats = [[dense_object(r) for _ in range(4)] for _ in range(gm.TYPES)]
        for t in (type_a, type_b):
            if k < 3:
                beats[t] = [absent_junk(r) if k else 0 for _ in range(4)]
            elif k < 9:
                place = r.randrange(4)
                words = [absent_junk(r) for _ in range(4)]
                if (k % 3 == 0) or (k % 3 == 1 and t == type_a) or (k % 3 == 2 and t == type_b):
                    words[place] = realistic_object(r)
                beats[t] = words
            else:
                beats[t] = [realistic_object(r) if r.random() < 0.5 else absent_junk(r) for _ in range(4)]
        beats_by_crossing.append(beats)
    program = gm.TileProgram(type_a, type_b, count=conditions)
    for c in range(conditions):
        program.conditions[c] = open_condition()
    program.conditions[3] = gm.Condition(True, gm.Leg(0, 0, -256, 255), gm.Leg(0, 0, -256, 255), 0, 0x7FFFF, 0, 0)
    program.conditions[5] = gm.Condition(True, gm.Leg(0, 4095, -256, 255), gm.Leg(0, 0, -256, 255), 0, 0x7FFFF, 0, 0)
    program.conditions[7] = gm.Condition(True, open_leg(), open_leg(), 0, 0, 0, gm.MASS_MAX)
    disable_listed(program, "absent")
    writes = tile_writes(r, program, conditions, junk_share=0.3)
    case = TileCase("absent", program, beats_by_crossing, writes, conditions)
    differ = case.differing(case.faulty(absent_fails=False))
    require(differ >= 8, f"tile_absent: only {differ} crossings tell absent objects apart")
    return case


def tile_extremes(conditions, name="extremes", seed=2003, rotate=1):
    """The extreme conditions from the rotation onwards, as many as the tile holds."""
    r = random.Random(seed)
    type_a, type_b = 3, 0
    beats_by_crossing = []
    for crossing in fixed_extreme_crossings():
        beats_by_crossing.append([[word for valid, word in crossing[t][:4]] for t in range(gm.TYPES)])
    for _ in range(20):
        beats_by_crossing.append([[extreme_object(r) for _ in range(4)] for _ in range(gm.TYPES)])
    program = extreme_program(r, type_a, type_b, conditions, rotate)
    disable_listed(program, name)
    writes = tile_writes(r, program, conditions, junk_share=0.5, unmapped=3)
    case = TileCase(name, program, beats_by_crossing, writes, conditions)
    for key in ("saturated", "deta511", "dphi128", "dphi_wrap"):
        require(case.stat(key) > 0, f"tile_{name}: no passing pair with {key}")
    return case


def tile_uneven(conditions):
    r = random.Random(2004)
    types = (1, 1)
    beats_by_crossing = []
    for k in range(40):
        beats = [[dense_object(r) for _ in range(4)] for _ in range(gm.TYPES)]
        crossing = uneven_crossing(r)
        words = gm.sort_type(slot_words(crossing[1]))
        if k % 2:
            # any order and gaps, so that each index takes either leg
            words = [word if r.random() < 0.75 else absent_junk(r) for word in words]
            r.shuffle(words)
        beats[1] = words
        beats_by_crossing.append(beats)
    program = gm.TileProgram(*types, count=conditions)
    for c in range(conditions):
        program.conditions[c] = uneven_condition(r)
    disable_listed(program, "uneven")
    writes = tile_writes(r, program, conditions, junk_share=0.3)
    case = TileCase("uneven", program, beats_by_crossing, writes, conditions)
    differ = case.differing(case.faulty(reverse_legs=False))
    require(differ >= 10, f"tile_uneven: only {differ} crossings need the reversed leg assignment")
    return case


def tie_object(r):
    return gm.make_object(r.choice([10, 20]), r.choice([0, 12]), r.choice([0, 9, 247]), r.randrange(16), r.randrange(8))


def tile_ties(conditions, name="ties", types=(2, 2), seed=2005):
    """Objects from a few kinematic values, so that masses tie across pairs and conditions."""
    r = random.Random(seed)
    beats_by_crossing = [[[tie_object(r) for _ in range(4)] for _ in range(gm.TYPES)] for _ in range(24)]
    program = gm.TileProgram(*types, count=conditions)
    for c in range(conditions):
        leg_a = gm.Leg(r.choice([0, 10, 11]), r.choice([10, 20, 4095]), r.choice([-256, 0, 1]), 255)
        leg_b = gm.Leg(r.choice([0, 10, 11]), r.choice([10, 20, 4095]), -256, r.choice([0, 11, 255]))
        mass_max = r.choice([gm.MASS_MAX, gm.MASS_MAX, 100, 300])
        program.conditions[c] = gm.Condition(True, leg_a, leg_b, 0, r.choice([0x7FFFF, 0x7FFFF, 100]), 0, mass_max)
    disable_listed(program, name)
    writes = tile_writes(r, program, conditions, junk_share=0.2)
    case = TileCase(name, program, beats_by_crossing, writes, conditions)
    require(case.stat("pair_tie") >= 20, f"tile_{name}: too few ties between pairs")
    require(case.stat("cond_tie") >= 10, f"tile_{name}: too few ties between conditions")
    winners = {(result.record >> 43) & 0xF for result in case.results if result.record >> 47}
    require(len(winners) >= 2, f"tile_{name}: one winning condition only")
    return case


def tile_random(conditions):
    r = random.Random(2006)
    beats_by_crossing = [[[dense_object(r) if r.random() < 0.9 else absent_junk(r) for _ in range(4)]
                          for _ in range(gm.TYPES)] for _ in range(30)]
    program = gm.TileProgram(2, 1, count=conditions)
    entries = [pair_entries(program, beats) for beats in beats_by_crossing]
    for c in range(conditions):
        maker = (lambda: boundary_condition(r, entries)) if c % 3 else (lambda: random_condition(r))
        program.conditions[c] = tune_condition(r, maker, False, entries, 0.1, 0.9, 40)
    disable_listed(program, "random")
    writes = tile_writes(r, program, conditions, junk_share=0.6, unmapped=4)
    return TileCase("random", program, beats_by_crossing, writes, conditions)


def tile_bounds(conditions):
    """One type, every window limit on a value that some object or pair of the case holds."""
    r = random.Random(2009)
    beats_by_crossing = []
    for _ in range(30):
        beats = [[dense_object(r) if r.random() < 0.85 else absent_junk(r) for _ in range(4)] for _ in range(gm.TYPES)]
        beats_by_crossing.append(beats)
    program = gm.TileProgram(0, 0, count=conditions)
    entries = [pair_entries(program, beats) for beats in beats_by_crossing]
    for c in range(conditions):
        program.conditions[c] = tune_condition(r, lambda: boundary_condition(r, entries), True, entries, 0.1, 0.7, 60)
    disable_listed(program, "bounds")
    writes = tile_writes(r, program, conditions, junk_share=0.3)
    return TileCase("bounds", program, beats_by_crossing, writes, conditions)


def tile_limits(conditions):
    """Windows on the ends of the mass range: saturated pairs only, and pairs of zero mass and dr2 only."""
    r = random.Random(2010)
    type_a, type_b = 1, 2
    beats_by_crossing = []
    for k in range(24):
        beats = [[realistic_object(r, 0.0) for _ in range(4)] for _ in range(gm.TYPES)]
        if k % 3 == 0:
            beats[type_a][r.randrange(4)] = gm.make_object(4095, -256, 0, r.randrange(16), r.randrange(8))
            beats[type_b][r.randrange(4)] = gm.make_object(4095, 255, 128, r.randrange(16), r.randrange(8))
        if k % 3 == 1:
            twin = realistic_object(r, 0.0)
            beats[type_a][r.randrange(4)] = twin
            beats[type_b][r.randrange(4)] = gm.make_object(r.randint(1, 4095), gm.obj_eta(twin), gm.obj_phi(twin),
                                                           r.randrange(16), r.randrange(8))
        beats_by_crossing.append(beats)
    program = gm.TileProgram(type_a, type_b, count=conditions)
    for c in range(conditions):
        if c % 2 == 0:
            program.conditions[c] = gm.Condition(True, open_leg(), open_leg(), 0, 0x7FFFF, gm.MASS_MAX, gm.MASS_MAX)
        else:
            program.conditions[c] = gm.Condition(True, open_leg(), open_leg(), 0, 0, 0, 0)
    writes = tile_writes(r, program, conditions, junk_share=0.3)
    case = TileCase("limits", program, beats_by_crossing, writes, conditions)
    fired = [sum((result.alg >> c) & 1 for result in case.results) for c in range(2)]
    require(all(0 < count < len(case.results) for count in fired), f"tile_limits: windows fire in {fired} crossings")
    return case


def tile_tables(conditions):
    """One pair a crossing, with delta-eta k in crossing k, so that every cosh entry and every cos entry
    reaches a record. The pT product is the largest that does not saturate, so that the mass shows as
    many table bits as it can."""
    r = random.Random(2012)
    type_a, type_b = 2, 0
    beats_by_crossing = []
    for k in range(512):
        deta = k
        dphi = (37 * k) % 129
        factor = gm.COSH[deta] - gm.COS[dphi]
        product = min(4095 * 4095, ((1 << 34) - 1) // factor) if factor else 4095 * 4095
        pt_a = max(1, min(4095, math.isqrt(product)))
        pt_b = max(1, min(4095, product // pt_a))
        eta_low = r.randint(-256, 255 - deta)
        phi = r.randrange(256)
        etas = (eta_low, eta_low + deta) if r.random() < 0.5 else (eta_low + deta, eta_low)
        phis = (phi, (phi + dphi) % 256) if r.random() < 0.5 else (phi, (phi - dphi) % 256)
        beats = [[absent_junk(r) for _ in range(4)] for _ in range(gm.TYPES)]
        beats[type_a][r.randrange(4)] = gm.make_object(pt_a, etas[0], phis[0], r.randrange(16), r.randrange(8))
        beats[type_b][r.randrange(4)] = gm.make_object(pt_b, etas[1], phis[1], r.randrange(16), r.randrange(8))
        beats_by_crossing.append(beats)
    program = gm.TileProgram(type_a, type_b, count=conditions)
    for c in range(conditions):
        program.conditions[c] = open_condition()
    writes = tile_writes(r, program, conditions, skip_zero=True)
    case = TileCase("tables", program, beats_by_crossing, writes, conditions)
    require(not case.stat("saturated"), "tile_tables: a pair saturates")
    require(all(result.record >> 47 for result in case.results), "tile_tables: a crossing without its pair")
    return case


def all_cases(conditions):
    tops = [top_workload(conditions), top_absent(conditions), top_extremes(conditions),
            top_uneven(conditions), top_random(conditions)]
    tiles = [tile_workload(conditions),
             tile_workload(conditions, "onetype", (3, 3), 2007, 30),
             tile_absent(conditions), tile_extremes(conditions),
             tile_extremes(conditions, "extremes2", 2011, 1 + conditions), tile_uneven(conditions),
             tile_ties(conditions), tile_ties(conditions, "ties2", (0, 1), 2008),
             tile_random(conditions), tile_bounds(conditions), tile_limits(conditions),
             tile_tables(conditions)]
    files = {}
    for case in tops:
        for name, text in case.files().items():
            files[f"{case.name}/{name}"] = text
    for case in tiles:
        for name, text in case.files().items():
            files[f"tile_{case.name}/{name}"] = text
    return tops, tiles, files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--conditions", type=int, default=gm.CONDITIONS, help="conditions in each tile (8 to 16)")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases", help="case folder")
    parser.add_argument("--check", action="store_true",
                        help="compare the committed files with the generated text and fail on a difference")
    args = parser.parse_args()
    if not 8 <= args.conditions <= 16:
        parser.error("--conditions must be 8 to 16")

    try:
        tops, tiles, files = all_cases(args.conditions)
    except CoverageError as error:
        print(f"FAIL: {error}")
        return 1
    for case in tops + tiles:
        print(case.summary())

    status = 0
    if args.check:
        folders = {path.split("/")[0] for path in files}
        for folder in sorted(folders):
            on_disk = args.out / folder
            if on_disk.is_dir():
                for path in on_disk.iterdir():
                    if f"{folder}/{path.name}" not in files:
                        print(f"FAIL: {path} is not written by the generator")
                        status = 1
        for rel, text in sorted(files.items()):
            path = args.out / rel
            if not path.is_file():
                print(f"FAIL: {path} is missing")
                status = 1
            elif path.read_text() != text:
                print(f"FAIL: {path} differs from the generator output")
                status = 1
        print("cases match the generator" if status == 0 else "cases differ from the generator")
    else:
        for rel, text in files.items():
            path = args.out / rel
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
        size = sum(len(text) for text in files.values())
        print(f"wrote {len(files)} files, {size // 1024} kB, under {args.out}")
    return status


if __name__ == "__main__":
    sys.exit(main())
