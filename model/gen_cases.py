#!/usr/bin/env python3
"""Write the block and tile test cases from the reference model: release 1.1's under
tests/cases and release 1.2's under tests/release_1.2."""

import argparse
import copy
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gt_model as gm  # noqa: E402
from generated import differs  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
WORD_MASK = (1 << 36) - 1

# Release 1.1's cases stay as they were generated, so every helper defaults to its register map
OLD = "1.1"
NEW = "1.2"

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
def with_junk(r, addr, data, conditions, share, release=OLD):
    if r.random() >= share:
        return data
    return data | (r.getrandbits(32) & ~gm.tile_register_mask(addr, conditions, release) & 0xFFFFFFFF)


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


def tile_writes(r, program, conditions, junk_share=0.0, skip_zero=False, unmapped=0, release=OLD):
    writes = []
    for addr, data in program.register_writes(skip_zero=skip_zero):
        writes.append((addr, with_junk(r, addr, data, conditions, junk_share, release)))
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
    def __init__(self, name, program, beats_by_crossing, writes, conditions, release=OLD):
        self.name = name
        self.program = program
        self.beats_by_crossing = beats_by_crossing
        self.writes = writes
        self.conditions = conditions
        self.release = release
        regs = gm.TileRegisters(conditions, release)
        for addr, data in writes:
            regs.write(addr, data)
        self.applied = regs.program()
        self.results = [gm.tile_from_beats(self.applied, beats) for beats in beats_by_crossing]

        # conditions left disabled on purpose must fire once enabled
        for c in disabled_conditions(name, conditions):
            require(not self.applied.conditions[c].enabled, f"tile_{name}: condition {c} is enabled")
            enabled = gm.TileRegisters(conditions, release)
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
    def __init__(self, name, programs, crossings, writes, conditions, start=7, release=OLD):
        self.name = name
        self.programs = programs
        self.crossings = crossings
        self.writes = writes
        self.conditions = conditions
        self.release = release
        self._run(start)

    def _run(self, start):
        block = gm.Block(self.conditions, self.release)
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


def top_writes(r, programs, conditions, junk_share=0.0, unmapped=0, release=OLD):
    writes = []
    for t, program in enumerate(programs):
        for addr, data in tile_writes(r, program, conditions, junk_share, skip_zero=True, release=release):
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
def require_requalified(results):
    """A workload's records that change only in quality and flags between consecutive crossings: 20 at least."""
    requalified = 0
    for k in range(1, len(results)):
        for t in range(gm.TILES):
            now, before = results[k][t].record, results[k - 1][t].record
            if now >> 47 and now >> 15 == before >> 15 and now != before:
                requalified += 1
    require(requalified >= 20, f"workload: only {requalified} records differ in quality and flags alone")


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
    require_requalified(results)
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

# RELEASE 1.2: LEG QUALITY CUT
# The cases below are written for release 1.2's register map, in which bits 31:28 of
# LEG_A_PT and LEG_B_PT hold qual_min. Objects take qualities on or one below the cut
# levels of the case, so that a cut moved by one step changes some result.
def near_cut(r, levels, share=0.8):
    if levels and r.random() < share:
        return max(0, min(15, r.choice(levels) - r.randint(0, 1)))
    return r.randrange(16)


def with_quality(word, quality):
    return (word & ~(0xF << 29)) | ((quality & 0xF) << 29)


def quality_object(r, levels):
    return with_quality(realistic_object(r, 0.25), near_cut(r, levels))


def quality_beats(r, levels, types, shuffle_share=0.3, counts=(2, 3, 4, 4, 4)):
    """Four broadcast beats; the case's types hold two to four objects with qualities near the cuts."""
    beats = [[dense_object(r) for _ in range(4)] for _ in range(gm.TYPES)]
    for t in sorted(set(types)):
        count = r.choice(counts)
        words = [quality_object(r, levels) for _ in range(count)]
        words = gm.sort_type(words + [0] * (gm.SLOTS - count))
        words = [word if word else absent_junk(r) for word in words]
        if r.random() < shuffle_share:
            r.shuffle(words)
        beats[t] = words
    return beats


def quality_crossings(r, levels, count):
    """Crossings of realistic objects for the top, with qualities near the cuts."""
    crossings = []
    for _ in range(count):
        crossing = realistic_crossing(r, 0.25)
        crossings.append([[(valid, with_quality(data, near_cut(r, levels)) if valid else data)
                           for valid, data in slots] for slots in crossing])
    return crossings


def quality_leg(r, qual_min, open_share=0.7):
    leg = open_leg() if r.random() < open_share else realistic_leg(r)
    leg.pt_min = r.choice([0, 1, 3, 5, 10])
    leg.qual_min = qual_min
    return leg


def quality_condition(r, qual_a, qual_b, same_legs=False):
    leg_a = quality_leg(r, qual_a)
    leg_b = copy.copy(leg_a) if same_legs else quality_leg(r, qual_b)
    leg_b.qual_min = qual_b
    return gm.Condition(True, leg_a, leg_b, 0, 0x7FFFF, r.choice([0, 0, 0, 50, 400]), gm.MASS_MAX)


def draw_cuts(r, plan):
    """Cut levels of (leg A, leg B) for each condition: numbers stand, and 'q' is one of three
    levels from 1 to 14 drawn for the tile."""
    drawn = r.sample(range(1, 15), 3)

    def level(value):
        return r.choice(drawn) if value == "q" else value
    return [(level(a), level(b)) for a, b in plan]


# Cuts on one leg, on both, at 15, and none. A condition with no cut keeps release 1.1's selection.
TWO_TYPE_CUTS = [("q", 0), (0, "q"), ("q", "q"), (15, 0), (0, 15), (15, 15), (0, 0), ("q", "q"), ("q", 0)]
ONE_TYPE_CUTS = [("q", 0), (0, "q"), (15, 0), (0, 15), ("q", 0), (0, "q"), ("q", "q"), (0, 0), ("q", 0)]


# One-type conditions with disjoint pT windows, where the legs differ in more than their cuts
UNEVEN_CUTS = (6, 8)


def quality_program(r, type_a, type_b, conditions, plan, same_legs=False):
    program = gm.TileProgram(type_a, type_b, count=conditions)
    cuts = draw_cuts(r, plan)
    for c in range(conditions):
        qual_a, qual_b = cuts[c % len(cuts)]
        if same_legs and c % len(cuts) in UNEVEN_CUTS:
            cond = uneven_condition(r)
            cond.leg_a.qual_min, cond.leg_b.qual_min = qual_a, qual_b
        else:
            cond = quality_condition(r, qual_a, qual_b, same_legs)
        program.conditions[c] = cond
    return program


def cut_sensitivity(program, beats_by_crossing, c, leg, delta):
    """Crossings whose algorithm bits or record change when the cut of one leg of condition c
    moves by delta."""
    cond = program.conditions[c]
    level = getattr(cond, leg).qual_min + delta
    if level < 0 or not cond.enabled:
        return 0
    moved = copy.deepcopy(program)
    getattr(moved.conditions[c], leg).qual_min = level
    changed = 0
    for beats in beats_by_crossing:
        good, bad = gm.tile_from_beats(program, beats), gm.tile_from_beats(moved, beats)
        changed += (good.alg, good.record) != (bad.alg, bad.record)
    return changed


def cut_edges(program, beats_by_crossing):
    """(condition, leg, equal, below) for each enabled condition and leg with a cut. equal counts
    the crossings that change when the cut is raised by one, so an object of quality qual_min
    decides them; below counts those that change when it is lowered by one."""
    edges = []
    for c, cond in enumerate(program.conditions):
        for leg in ("leg_a", "leg_b"):
            if cond.enabled and getattr(cond, leg).qual_min > 0:
                edges.append((c, leg, cut_sensitivity(program, beats_by_crossing, c, leg, 1),
                              cut_sensitivity(program, beats_by_crossing, c, leg, -1)))
    return edges


def require_cut_edges(name, program, beats_by_crossing):
    for c, leg, equal, below in cut_edges(program, beats_by_crossing):
        require(equal > 0, f"{name}: no object of quality qual_min passes {leg} of condition {c} alone")
        require(below > 0, f"{name}: no object one below qual_min fails {leg} of condition {c} alone")


def require_quality_faults(name, count_differing, least):
    for fault in gm.QUALITY_FAULTS:
        differ = count_differing(fault)
        require(differ >= least, f"{name}: only {differ} results tell the quality cut from its '{fault}' form")


def mixed_result(old, new, objects_a, objects_b, split):
    """Algorithm bits and record when the pairs from scan position split on take the new
    programming's leg cuts and the earlier ones the old. A tile must never do this."""
    one_type = old.one_type
    winners = []
    for c in range(len(old.conditions)):
        winner = None
        for p, (i, j) in enumerate(gm.scan_pairs(one_type)):
            cond = (new if p >= split else old).conditions[c]
            a, b = objects_a[i], objects_b[j]
            legs = cond.leg_a.passes(a) and cond.leg_b.passes(b)
            if one_type and not legs:
                legs = cond.leg_a.passes(objects_a[j]) and cond.leg_b.passes(objects_b[i])
            mass = gm.pair_mass(a, b)
            if cond.enabled and legs and cond.windows_pass(gm.pair_dr2(a, b), mass):
                if winner is None or mass > winner[0]:
                    winner = (mass, i, j)
        winners.append(winner)
    alg = sum(1 << c for c, winner in enumerate(winners) if winner)
    chosen = None
    for c, winner in enumerate(winners):
        if winner and (chosen is None or winner[0] > winners[chosen][0]):
            chosen = c
    if chosen is None:
        return alg, 0
    mass, i, j = winners[chosen]
    a, b = objects_a[i], objects_b[j]
    record = (1 << 47) | (chosen << 43) | (i << 41) | (j << 39) | (mass << 15) | (gm.obj_quality(a) << 11) \
        | (gm.obj_quality(b) << 7) | (gm.obj_flags(a) << 4) | (gm.obj_flags(b) << 1)
    return alg, record


def legacy_writes(r, program, conditions, junk_share):
    """Writes as software for release 1.1 may give them: noise in every bit that release 1.1
    ignores, bits 31:28 of LEG_A_PT and LEG_B_PT included, and leg A of condition 0 and leg B of
    the last condition written as 0xFFFF0014 (pT 20 to 4095)."""
    writes = tile_writes(r, program, conditions, junk_share, skip_zero=True, release=OLD)
    marked = {gm.cond_addr(0, gm.LEG_A_PT), gm.cond_addr(conditions - 1, gm.LEG_B_PT)}
    writes = [(addr, 0xFFFF0014 if addr in marked else data) for addr, data in writes]
    present = {addr for addr, _ in writes}
    writes += [(addr, 0xFFFF0014) for addr in sorted(marked - present)]
    return writes


def release_differing(writes, conditions, beats_by_crossing):
    """Crossings whose result differs between release 1.1's and release 1.2's reading of the writes."""
    programs = []
    for release in (OLD, NEW):
        regs = gm.TileRegisters(conditions, release)
        for addr, data in writes:
            regs.write(addr, data)
        programs.append(regs.program())
    differ = 0
    for beats in beats_by_crossing:
        old, new = (gm.tile_from_beats(program, beats) for program in programs)
        differ += (old.alg, old.record) != (new.alg, new.record)
    return differ


def attempts(name, make, count=40):
    """The first draw of make() that meets the case's requirements."""
    error = None
    for _ in range(count):
        try:
            return make()
        except CoverageError as failed:
            error = failed
    raise CoverageError(f"{name}: no draw in {count} met the requirements; last: {error}")


def tile_quality(conditions):
    """Two types, cuts on each leg alone, on both, at 15 and none."""
    r = random.Random(3001)
    types = (0, 2)

    def make():
        program = quality_program(r, *types, conditions, TWO_TYPE_CUTS)
        levels = sorted({level for cond in program.conditions for level in (cond.leg_a.qual_min, cond.leg_b.qual_min)})
        beats_by_crossing = [quality_beats(r, levels, types) for _ in range(60)]
        writes = tile_writes(r, program, conditions, junk_share=0.4, release=NEW)
        case = TileCase("quality", program, beats_by_crossing, writes, conditions, NEW)
        require_cut_edges("tile_quality", case.applied, beats_by_crossing)
        require_quality_faults("tile_quality", lambda fault: case.differing(case.faulty(quality_fault=fault)), 4)
        return case

    return attempts("tile_quality", make)


def tile_quality_onetype(conditions):
    """One type. Most conditions have the same kinematic windows on both legs, so that only the
    quality cut tells the legs apart, and a pair whose higher-pT object fails a cut on one leg
    passes in the swapped assignment. Two have disjoint pT windows as well."""
    r = random.Random(3002)
    types = (3, 3)

    def make():
        program = quality_program(r, *types, conditions, ONE_TYPE_CUTS, same_legs=True)
        levels = sorted({level for cond in program.conditions for level in (cond.leg_a.qual_min, cond.leg_b.qual_min)})
        beats_by_crossing = [quality_beats(r, levels, types, 0.5) for _ in range(60)]
        writes = tile_writes(r, program, conditions, junk_share=0.4, release=NEW)
        case = TileCase("quality_onetype", program, beats_by_crossing, writes, conditions, NEW)
        require_cut_edges("tile_quality_onetype", case.applied, beats_by_crossing)
        require_quality_faults("tile_quality_onetype",
                               lambda fault: case.differing(case.faulty(quality_fault=fault)), 4)
        unswapped = case.faulty(reverse_legs=False)
        differ = case.differing(unswapped)
        require(differ >= 10, f"tile_quality_onetype: only {differ} crossings need the swapped assignment")
        one_leg = [c for c, cond in enumerate(case.applied.conditions) if c % len(ONE_TYPE_CUTS) not in UNEVEN_CUTS
                   and (cond.leg_a.qual_min == 0) != (cond.leg_b.qual_min == 0)]
        swapped = sum((good.alg ^ bad.alg) >> c & 1 for good, bad in zip(case.results, unswapped) for c in one_leg)
        require(swapped >= 10, f"tile_quality_onetype: a cut on one leg needs the swapped assignment in {swapped} bits")
        return case

    return attempts("tile_quality_onetype", make)


def tile_legacy(conditions):
    """A programming written for release 1.1 with noise in bits 31:28 of the pT words, which
    release 1.2 takes as qual_min."""
    r = random.Random(3003)
    types = (3, 1)

    def make():
        beats_by_crossing = []
        for _ in range(30):
            beats = quality_beats(r, [15], types)
            beats_by_crossing.append(beats)
        program = tuned_program(r, *types, beats_by_crossing, conditions, enabled_share=1.0)
        writes = legacy_writes(r, program, conditions, junk_share=0.7)
        case = TileCase("legacy", program, beats_by_crossing, writes, conditions, NEW)
        differ = release_differing(writes, conditions, beats_by_crossing)
        require(differ >= 10, f"tile_legacy: only {differ} crossings differ between the releases")
        marked = case.applied.conditions[0].leg_a
        require(marked.qual_min == 15 and (marked.pt_min, marked.pt_max) == (20, 4095),
                "tile_legacy: 0xFFFF0014 not applied")
        require(cut_sensitivity(case.applied, beats_by_crossing, 0, "leg_a", 1) > 0,
                "tile_legacy: no object of quality 15 passes leg A of condition 0 alone")
        return case

    return attempts("tile_legacy", make)


class SwitchCase(TileCase):
    """Tile case in which one LEG_x_PT word is written again before each crossing after the first.
    Line k - 1 of switch.hex is the write that crossing k takes; the bench issues it during the
    scan of crossing k - 1 or before the sample of crossing k."""

    def __init__(self, name, program, beats_by_crossing, writes, switches, conditions):
        super().__init__(name, program, beats_by_crossing, writes, conditions, NEW)
        self.switches = switches
        regs = gm.TileRegisters(conditions, NEW)
        for addr, data in writes:
            regs.write(addr, data)
        self.programs = [regs.program()]
        for addr, data in switches:
            regs.write(addr, data)
            self.programs.append(regs.program())
        self.results = [gm.tile_from_beats(program_k, beats)
                        for program_k, beats in zip(self.programs, beats_by_crossing)]

    def mixed_splits(self):
        """Scan positions from which a crossing mixed with the next crossing's cut shows a difference."""
        splits = set()
        for k in range(len(self.switches)):
            old, new = self.programs[k], self.programs[k + 1]
            beats = self.beats_by_crossing[k]
            pure = (self.results[k].alg, self.results[k].record)
            for split in range(1, len(gm.scan_pairs(old.one_type))):
                if mixed_result(old, new, beats[old.type_a], beats[old.type_b], split) != pure:
                    splits.add(split)
        return splits

    def files(self):
        files = super().files()
        files["switch.hex"] = hex_lines([(addr << 32) | data for addr, data in self.switches], 10)
        return files


def tile_switch(conditions):
    """qual_min of one leg of one condition changes before every crossing, so that a write landing
    in a scan shows if any pair of that scan takes it."""
    r = random.Random(3004)
    types = (2, 3)

    def make():
        program = quality_program(r, *types, conditions, TWO_TYPE_CUTS)
        for cond in program.conditions:
            cond.leg_a, cond.leg_b = quality_leg(r, cond.leg_a.qual_min, 0.9), quality_leg(r, cond.leg_b.qual_min, 0.9)
        writes = tile_writes(r, program, conditions, junk_share=0.3, release=NEW)
        regs = gm.TileRegisters(conditions, NEW)
        for addr, data in writes:
            regs.write(addr, data)
        switches = []
        count = 50
        for k in range(1, count):
            c = r.randrange(conditions)
            addr = gm.cond_addr(c, r.choice((gm.LEG_A_PT, gm.LEG_B_PT)))
            word = regs.read(addr)
            level = r.randint(11, 15) if word >> 28 < 8 else r.randint(0, 4)
            data = (word & 0x0FFFFFFF) | (level << 28) | (r.getrandbits(4) << 12 if r.random() < 0.3 else 0)
            regs.write(addr, data)
            switches.append((addr, data))
        levels = list(range(16))
        beats_by_crossing = [quality_beats(r, levels, types, 0.5, (4,)) for _ in range(count)]
        case = SwitchCase("switch", program, beats_by_crossing, writes, switches, conditions)
        splits = case.mixed_splits()
        missing = [split for split in range(1, 16) if split not in splits]
        require(not missing, f"tile_switch: a crossing mixed from pair {missing} on looks pure")
        before = [gm.tile_from_beats(case.programs[k - 1], case.beats_by_crossing[k]) for k in range(1, count)]
        changed = sum((case.results[k].alg, case.results[k].record) != (before[k - 1].alg, before[k - 1].record)
                      for k in range(1, count))
        require(changed >= 20, f"tile_switch: only {changed} crossings tell the switched cut from the one before")
        return case

    return attempts("tile_switch", make)


# TILE_TYPES WRITTEN IN A BROADCAST
# The tile reads TILE_TYPES for a crossing from its type 0 beat (phase 0) to crossing_start
# (phase 4). A landing is the phase in which the register first holds the new word.
TYPES_LANDINGS = range(5)
PAIR_KINDS = ("two to two", "two to one", "one to two", "one to one")


def types_word(type_a, type_b):
    return (type_b << 2) | type_a


def pair_kind(old, new):
    shapes = ["one" if a == b else "two" for a, b in (old, new)]
    return f"{shapes[0]} to {shapes[1]}"


def straddles(old, new, landing):
    """A tile that compared each beat with the register as it stands would load its banks or take
    its pair list from neither pair."""
    sources = [None, None]
    for t in range(gm.TYPES):
        seen = new if t >= landing else old
        for bank in range(2):
            if t == seen[bank]:
                sources[bank] = t
    plan = (*sources, new[0] == new[1])
    return plan not in {(*old, old[0] == old[1]), (*new, new[0] == new[1])}


class TypesCase(TileCase):
    """Tile case in which TILE_TYPES is written again in each crossing after the first. Line k - 1
    of types.hex is the word that crossing k takes, with its landing in bits 39:32. alg.hex and
    record.hex hold each crossing's result with the new pair, alg_old.hex and record_old.hex with
    the pair before the write, both on that crossing's own objects."""

    def __init__(self, name, program, beats_by_crossing, writes, switches, conditions):
        super().__init__(name, program, beats_by_crossing, writes, conditions, NEW)
        self.switches = switches
        regs = gm.TileRegisters(conditions, NEW)
        for addr, data in writes:
            regs.write(addr, data)
        self.programs = [regs.program()]
        for _, data in switches:
            regs.write(gm.REG_TILE_TYPES, data)
            self.programs.append(regs.program())
        self.results = [gm.tile_from_beats(program_k, beats)
                        for program_k, beats in zip(self.programs, beats_by_crossing)]
        self.old_results = [gm.tile_from_beats(program_k, beats)
                            for program_k, beats in zip(self.programs[:1] + self.programs, beats_by_crossing)]

    def pairs(self, k):
        return (self.programs[max(0, k - 1)].type_a, self.programs[max(0, k - 1)].type_b), \
            (self.programs[k].type_a, self.programs[k].type_b)

    def allowed(self, k):
        return {(self.results[k].alg, self.results[k].record), (self.old_results[k].alg, self.old_results[k].record)}

    def faulty_results(self):
        """Results of a tile that compares each beat with TILE_TYPES as it stands and takes the pair
        list from it at crossing_start, so that a bank can keep an older crossing's objects, or a
        pair list meet banks of another pair. A tile must never do this."""
        bank_a, bank_b = None, None
        landings = [0] + [landing for landing, _ in self.switches]
        results = []
        for k, beats in enumerate(self.beats_by_crossing):
            old, new = self.programs[max(0, k - 1)], self.programs[k]
            for t in range(gm.TYPES):
                seen = new if t >= landings[k] else old
                if t == seen.type_a:
                    bank_a = beats[t]
                if t == seen.type_b:
                    bank_b = beats[t]
            results.append(gm.tile_crossing(new, bank_a, bank_b))
        return results

    def files(self):
        files = super().files()
        alg_digits = (self.conditions + 3) // 4
        files["types.hex"] = hex_lines([(landing << 32) | data for landing, data in self.switches], 10)
        files["alg_old.hex"] = hex_lines([result.alg for result in self.old_results], alg_digits)
        files["record_old.hex"] = hex_lines([result.record for result in self.old_results], 12)
        return files


def tile_types_switch(conditions):
    """TILE_TYPES written again with the tile's conditions enabled, landing in each phase from the
    type 0 beat to crossing_start for every kind of change between one-type and two-type pairs.
    Every third crossing writes the word that the register holds, so that the crossing after a
    change has one result only, the new pair's."""
    r = random.Random(3005)
    first = (0, 3)
    repeats = 4

    def make():
        program = quality_program(r, *first, conditions, TWO_TYPE_CUTS)
        writes = tile_writes(r, program, conditions, junk_share=0.3, release=NEW)

        # the least used kind and landing that the register's pair allows
        counts = {(kind, landing): 0 for kind in PAIR_KINDS for landing in TYPES_LANDINGS}
        switches = []
        types = first
        while min(counts.values()) < repeats and len(switches) < 300:
            k = len(switches) + 1
            if k % 3 == 0:
                new, landing = types, (k // 3) % len(TYPES_LANDINGS)
            else:
                start = "one" if types[0] == types[1] else "two"
                _, _, kind, landing = min((count, r.random(), kind, landing)
                                          for (kind, landing), count in counts.items() if kind.startswith(start))
                pairs = [pair for pair in ALL_TYPE_PAIRS if pair != types and pair_kind(types, pair) == kind]

                # Most writes move a bank or the pair list across the landing, since only such a
                # write shows a tile that reads the register beat by beat.
                hazards = [pair for pair in pairs if straddles(types, pair, landing)]
                new = r.choice(hazards if hazards and r.random() < 0.75 else pairs)
                counts[kind, landing] += 1
            switches.append((landing, with_junk(r, gm.REG_TILE_TYPES, types_word(*new), conditions, 0.3, NEW)))
            types = new
        require(min(counts.values()) >= repeats, f"tile_types_switch: writes {counts}")

        levels = sorted({level for cond in program.conditions for level in (cond.leg_a.qual_min, cond.leg_b.qual_min)})
        beats_by_crossing = [quality_beats(r, levels, range(gm.TYPES), 0.3, (1, 2, 3, 4, 4))
                             for _ in range(len(switches) + 1)]
        case = TypesCase("types_switch", program, beats_by_crossing, writes, switches, conditions)

        # each kind and landing tells the two pairs apart, and the fault from both where it can show
        faulty = case.faulty_results()
        differ = {}
        exposed = {}
        for k, (landing, _) in enumerate(switches, 1):
            old, new = case.pairs(k)
            if old == new:
                continue
            key = pair_kind(old, new), landing
            differ[key] = differ.get(key, 0) + (len(case.allowed(k)) == 2)
            exposed[key] = exposed.get(key, 0) + ((faulty[k].alg, faulty[k].record) not in case.allowed(k))
        short = [key for key, count in differ.items() if count < 2]
        require(not short, f"tile_types_switch: the two pairs give one result in {short}")
        hidden = [(kind, landing) for kind in PAIR_KINDS for landing in TYPES_LANDINGS[1:4]
                  if not exposed.get((kind, landing))]
        hidden += [key for key in (("two to one", 4), ("one to two", 4)) if exposed.get(key, 0) < 2]
        require(not hidden, f"tile_types_switch: the fault does not show for {hidden}")

        # the crossing after a change must not keep the pair from before it
        told = 0
        for k in range(1, len(switches)):
            before, after = case.pairs(k)
            if before != after:
                stale = gm.tile_from_beats(case.programs[k - 1], beats_by_crossing[k + 1])
                told += (stale.alg, stale.record) not in case.allowed(k + 1)
        require(told >= 30, f"tile_types_switch: only {told} crossings tell the new pair from the one before")
        return case

    return attempts("tile_types_switch", make)


def top_quality(conditions):
    """Every type on one type and in pairs with cuts on each leg, and two tiles programmed as
    for release 1.1 with noise in bits 31:28."""
    r = random.Random(1101)

    def make():
        levels = list(range(16))
        crossings = quality_crossings(r, levels, 24)
        beats = top_beats(crossings)
        programs = [gm.TileProgram(count=conditions) for _ in range(gm.TILES)]
        tiles = r.sample(range(gm.TILES), 10)
        one_type = tiles[:4]
        two_type = tiles[4:8]
        legacy = tiles[8:]
        pairs = r.sample([(a, b) for a, b in ALL_TYPE_PAIRS if a != b], 6)
        writes = []
        tile_lists = {}
        for t in sorted(tiles):

            # five conditions of each tile besides the first and the last, to keep the writes few
            chosen = sorted(set(r.sample(range(conditions), 5)) | {0, conditions - 1})
            if t in one_type:
                a = one_type.index(t)
                program = quality_program(r, a, a, conditions, ONE_TYPE_CUTS, same_legs=True)
            elif t in two_type:
                program = quality_program(r, *pairs[two_type.index(t)], conditions, TWO_TYPE_CUTS)
            else:
                a, b = pairs[4 + legacy.index(t)]
                program = tuned_program(r, a, b, beats, conditions, programmed=chosen, enabled_share=1.0)
            for c in range(conditions):
                if c not in chosen:
                    program.conditions[c] = gm.Condition()
            programs[t] = program
            if t in legacy:
                tile_lists[t] = legacy_writes(r, program, conditions, junk_share=0.7)
            else:
                tile_lists[t] = tile_writes(r, program, conditions, junk_share=0.4, skip_zero=True, release=NEW)
            writes += [(gm.tile_address(t, addr), data) for addr, data in tile_lists[t]]
        case = TopCase("quality", programs, crossings, writes, conditions, release=NEW)

        good = case.tile_results()
        for fault in gm.QUALITY_FAULTS:
            bad = case.tile_results(quality_fault=fault)
            differ = sum(g.record != f.record or g.alg != f.alg for gk, fk in zip(good, bad) for g, f in zip(gk, fk))
            require(differ >= 6, f"quality: only {differ} tile results tell the quality cut from its '{fault}' form")
        reversed_results = case.tile_results(reverse_legs=False)
        differ = sum(good[k][t].alg != reversed_results[k][t].alg for k in range(len(good)) for t in one_type)
        require(differ >= 8, f"quality: only {differ} one-type results need the swapped assignment")

        # each kind of tile has an object on and one below the cut of each leg that decides a result
        beats_by_crossing = [case.beats(k) for k in range(len(crossings))]
        for kind, group in (("one-type", one_type), ("two-type", two_type)):
            totals = {}
            for t in group:
                applied = case.block.tiles[t].program()
                for c, leg, equal, below in cut_edges(applied, beats_by_crossing):
                    totals[leg, "equal"] = totals.get((leg, "equal"), 0) + equal
                    totals[leg, "below"] = totals.get((leg, "below"), 0) + below
            for leg in ("leg_a", "leg_b"):
                for edge in ("equal", "below"):
                    require(totals.get((leg, edge), 0) >= 3, f"quality: {kind} tiles have no {edge} edge on {leg}")
        for t in legacy:
            differ = release_differing(tile_lists[t], conditions, beats_by_crossing)
            require(differ >= 3, f"quality: legacy tile {t} differs between the releases in {differ} crossings")
        return case

    return attempts("quality", make, 20)


def cut_condition(r, entries_by_crossing):
    """A realistic condition with a quality cut on each leg half of the time, mostly a low one."""
    cond = realistic_condition(r, entries_by_crossing)
    for leg in (cond.leg_a, cond.leg_b):
        if r.random() < 0.5:
            leg.qual_min = r.choice([1, 2, 3, 4, 6, 8, 10, 12, 15])
    return cond


def top_workload_cuts(conditions):
    """The sustained workload of release 1.1's kind with quality cuts in every tile, for the
    throughput and latency figures and the activity of release 1.2."""
    r = random.Random(1102)
    crossings = workload_crossings(r, 100)
    beats = top_beats(crossings)

    def make(n, a, b):
        program = gm.TileProgram(a, b, count=conditions)
        entries = [pair_entries(program, crossing) for crossing in beats]
        for c in range(conditions):
            program.conditions[c] = tune_condition(r, lambda: cut_condition(r, entries), a == b, entries)
        return program

    programs = placed_programs(r, conditions, "workload", 12, make)
    case = TopCase("workload", programs, crossings, top_writes(r, programs, conditions, release=NEW), conditions,
                   release=NEW)
    results = case.tile_results()
    ignored = case.tile_results(quality_fault="ignored")
    differ = sum(g.record != f.record or g.alg != f.alg for gk, fk in zip(results, ignored) for g, f in zip(gk, fk))
    require(differ >= 100, f"workload: only {differ} tile results change without the quality cuts")
    require_requalified(results)
    return case


def eco_cases(conditions):
    tops = [top_workload_cuts(conditions), top_quality(conditions)]
    tiles = [tile_quality(conditions), tile_quality_onetype(conditions), tile_legacy(conditions),
             tile_switch(conditions), tile_types_switch(conditions)]
    return tops, tiles, case_files(tops, tiles)


def case_files(tops, tiles):
    files = {}
    for case in tops:
        for name, text in case.files().items():
            files[f"{case.name}/{name}"] = text
    for case in tiles:
        for name, text in case.files().items():
            files[f"tile_{case.name}/{name}"] = text
    return files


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
    return tops, tiles, case_files(tops, tiles)


# Release 1.1's files keep their bytes. Release 1.2's begin with a comment line, which
# $readmemh skips.
CASE_SETS = {
    OLD: (ROOT / "tests" / "cases", all_cases, ""),
    NEW: (ROOT / "tests" / "release_1.2", eco_cases,
          "// Generated by model/gen_cases.py from the reference model; do not edit.\n"),
}


def check_folder(out, files):
    status = 0
    folders = {rel.split("/")[0] for rel in files}
    if out.is_dir():
        for on_disk in sorted(out.iterdir()):
            if on_disk.name not in folders:
                print(f"FAIL: {on_disk} is not written by the generator")
                status = 1
    for folder in sorted(folders):
        on_disk = out / folder
        if on_disk.is_dir():
            for path in on_disk.iterdir():
                if f"{folder}/{path.name}" not in files:
                    print(f"FAIL: {path} is not written by the generator")
                    status = 1
    for rel, text in sorted(files.items()):
        failure = differs(out / rel, text)
        if failure:
            print(failure)
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--conditions", type=int, default=gm.CONDITIONS, help="conditions in each tile (8 to 16)")
    parser.add_argument("--release", choices=gm.RELEASES, action="append",
                        help="write or check only this release's cases (default: both)")
    parser.add_argument("--out", type=pathlib.Path, help="case folder, for one release only")
    parser.add_argument("--check", action="store_true",
                        help="compare the committed files with the generated text and fail on a difference")
    args = parser.parse_args()
    if not 8 <= args.conditions <= 16:
        parser.error("--conditions must be 8 to 16")
    releases = args.release or list(gm.RELEASES)
    if args.out and len(releases) != 1:
        parser.error("--out needs one --release")

    status = 0
    for release in releases:
        out, generate, header = CASE_SETS[release]
        out = args.out or out
        try:
            tops, tiles, files = generate(args.conditions)
        except CoverageError as error:
            print(f"FAIL: {error}")
            return 1
        files = {rel: header + text for rel, text in files.items()}
        print(f"release {release}:")
        for case in tops + tiles:
            print(case.summary())

        if args.check:
            failed = check_folder(out, files)
            print(f"{out}: cases match the generator" if failed == 0 else f"{out}: cases differ from the generator")
            status |= failed
        else:
            for rel, text in files.items():
                path = out / rel
                path.parent.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
            size = sum(len(text) for text in files.values())
            print(f"wrote {len(files)} files, {size // 1024} kB, under {out}")
    return status


if __name__ == "__main__":
    sys.exit(main())
