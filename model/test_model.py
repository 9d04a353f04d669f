import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import mmt_model as model  # noqa: E402

results = {"passed": 0, "failed": 0}


def check(name, got, expected):
    if got == expected:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print(f"FAIL {name}: got {got!r}, expected {expected!r}")


def blank_config(**changes):
    registers = model.Registers()
    config = registers.configuration()
    for key, value in changes.items():
        setattr(config, key, value)
    return config


def own_residual_sets(scale=256):
    """Every plane's hit gives residual floor(x * scale / 2048) on its own plane only."""
    table = [[0] * model.TERMS for _ in range(model.PLANES)]
    for plane in range(model.PLANES):
        table[plane][2 + plane] = scale
    return [[row[:] for row in table] for _ in range(model.SETS)]


def side(*planes):
    return model.SideHits([list(p) for p in planes])


# quality table

def test_quality():
    cases = {
        (0, 1, 2, 3): 3, (0, 1, 2): 2, (0, 1, 3): 2, (1, 2, 3): 1, (0, 2, 3): 0,
        (0, 1): None, (2, 3): None, (0,): None, (): None,
    }
    for planes, quality in cases.items():
        check(f"quality {planes}", model.QUALITY.get(frozenset(planes)), quality)

    # a residual just outside its window removes that plane
    sets = own_residual_sets()
    windows = (2, 2, 2, 2)
    for out_plane, quality in ((0, 1), (1, 0), (2, 2), (3, 2)):
        planes = [[8], [8], [8], [8]]
        planes[out_plane] = [24]
        _, combinations = model.fit_side(planes, sets, windows)
        check(f"plane {out_plane} outside", combinations[0].quality, quality)

    # an empty plane never coincides, even with a zero residual
    _, combinations = model.fit_side([[8], [8], [24], []], sets, windows)
    check("empty plane not coinciding", combinations[0].quality, None)


# ranking ties

def test_ranking():
    config = blank_config(up_window=(2, 2, 2, 2), dn_window=(2, 2, 2, 2), vertex_window=0,
                          chi2_cut=1000, kick_scale=4096, tower_origin=0, tower_shift=0,
                          map_row_offset=0, map_col_offset=0,
                          coefficients=[own_residual_sets(), own_residual_sets()],
                          field_map=[0] * model.MAP_WORDS)
    tower = model.TowerEvent(1, [200] * model.TOWERS, True)
    config.mip_lo, config.mip_hi = 100, 300
    up = side([8], [8], [8], [8])

    # orders 0 and 2 tie on quality and chi-square; the lower order wins
    dn = side([8, 8], [8], [8], [8, 40])
    decision = model.decide(1, up, dn, tower, False, config, 0)
    check("tie order", decision.note["dn"][0], 0)
    check("tie chi2_total", decision.chi2, 8)
    check("tie quality", decision.quality, 3)
    check("tie fits", (decision.n_up, decision.n_dn), (1, 4))

    # lower chi-square wins inside one quality
    dn = side([16, 8], [8], [8], [8])
    decision = model.decide(1, up, dn, tower, False, config, 0)
    check("chi2 order", decision.note["dn"][0], 1)

    # higher quality wins over lower chi-square
    def combination(order, quality, chi2):
        return model.Combination(order, (), 0, 0, (), (), frozenset(), chi2, quality)

    ranked = model.best([combination(0, 2, 1), combination(1, 3, 500), combination(2, 3, 500)],
                        model.Combination.rank)
    check("quality before chi2", ranked.order, 1)


# map clamp

def test_map_clamp():
    field_map = [row * 100 + col for row in range(32) for col in range(32)]
    config = blank_config(field_map=field_map, kick_scale=4096)
    check("row and col 511", model.kick_threshold(config, 511, 511), 31 * 100 + 31)
    check("row and col 496", model.kick_threshold(config, 496, 496), 31 * 100 + 31)
    check("row 511 col 0", model.kick_threshold(config, 511, 0), 3100)
    check("row 0 col 511", model.kick_threshold(config, 0, 511), 31)
    # (1 * 16 * 3000 + 15 * 16 * 3100) / 256
    check("row 495", model.kick_threshold(config, 495, 0), 3093)
    check("row 512 outside", model.kick_threshold(config, 512, 0), None)
    check("col -1 outside", model.kick_threshold(config, 0, -1), None)
    check("axis 511", model.map_axis(511, 0, 0), (30, 16))
    check("axis shift", model.map_axis(-3, 35, 1), (1, 0))

    # bilinear inside a cell and the scale factor
    config.kick_scale = 2048
    # row u 24 (r 1, f 8), col u 36 (c 2, f 4): BL = 152
    check("bilinear", model.kick_threshold(config, 24, 36), 152 * 2048 >> 12)


# three-plane set

def test_three_plane():
    sets = own_residual_sets()
    # set 3 (plane 2 empty) gives a distinct slope term and a large residual at plane 2
    for plane in (0, 1, 3):
        sets[3][plane][1] = 2048 // 4
        sets[3][plane][4] = 511
    planes = [[8], [8, 16], [], [8]]
    set_index, combinations = model.fit_side(planes, sets, (2, 2, 2, 2))
    check("three-plane set index", set_index, 3)
    check("three-plane count", len(combinations), 2)
    first = combinations[0]
    check("three-plane slope", first.slope, 8 // 4 * 3)
    check("three-plane residual", first.residuals[2], 3 * ((511 * 8) >> 11))
    check("three-plane chi2", first.chi2, 3)
    check("three-plane quality", first.quality, 2)
    check("three-plane order", combinations[1].hits, (0, 1, None, 0))
    check("two empty planes", model.fit_side([[8], [], [], [8]], sets, (2, 2, 2, 2)), (None, []))


# realign sequence

def hit_event(number, hits=((0, 400),)):
    words = [plane << 28 | position << 16 for plane, position in hits]
    if not words:
        return [1 << 31 | 1 << 30 | number]
    words[-1] |= 1 << 31 | number
    return words


def tower_event(number, energy=10):
    words = [k << 24 | energy for k in range(model.TOWERS)]
    words[-1] |= 1 << 31 | number << 16
    return words


def stream(numbers, maker):
    words = []
    for number in numbers:
        words += maker(number)
    return words


def test_realign():
    registers = model.Registers()
    processor = model.Processor(registers)

    # after a reset the upstream side resumes at 104, downstream at 101, towers at 102
    up = [5 << 16, 1 << 31 | 103] + stream((104, 105), hit_event)
    dn = [7 << 16, 1 << 31 | 100] + stream((101, 102, 103, 104, 105), hit_event)
    towers = tower_event(101)[20:] + stream((102, 103, 104, 105), tower_event)
    decisions = processor.run(up, dn, towers, after_reset=True)
    check("realign events", [d.event for d in decisions], [101, 102, 103, 104, 105])
    check("realign flags", [d.realign for d in decisions], [1, 1, 1, 0, 0])
    check("realign tower errors", [d.tower_error for d in decisions], [0, 0, 0, 0, 0])
    check("realign word", decisions[0].word(), 101 << 32 | 1 << 24 | 0 << 21)

    # numbers compare modulo 256
    decisions = processor.run(stream((1, 2), hit_event), stream((254, 255, 0, 1, 2), hit_event),
                              stream((1, 2), tower_event))
    check("wrap events", [(d.event, d.realign) for d in decisions],
          [(254, 1), (255, 1), (0, 1), (1, 0), (2, 0)])

    # a tower event behind is dropped, one ahead flags the decision and stays
    before = registers.counters["tower_errors"]
    decisions = processor.run(stream((10, 11, 12), hit_event), stream((10, 11, 12), hit_event),
                              stream((9, 10, 12), tower_event))
    check("tower ahead", [d.tower_error for d in decisions], [0, 1, 0])
    check("tower counts", registers.counters["tower_errors"] - before, 2)

    # lost upstream event
    decisions = processor.run(stream((20, 22), hit_event), stream((20, 21, 22), hit_event),
                              stream((20, 21, 22), tower_event))
    check("lost event", [(d.event, d.realign) for d in decisions], [(20, 0), (21, 1), (22, 0)])


# decision word and registers

def test_word():
    decision = model.Decision(0xA5, trigger=1, candidate=1, kick=1, mip=1, quality=2, excess=1,
                              epoch=1, tower=44, chi2=32767)
    check("decision word", decision.word(),
          0xA5 << 32 | 1 << 31 | 1 << 30 | 1 << 29 | 1 << 28 | 2 << 26 | 1 << 22 | 1 << 21
          | 44 << 15 | 0x7FFF)
    check("term floor", model.term(-1, 1), -1)
    check("term range", (model.term(511, 4095), model.term(-512, 4095)), (1021, -1024))


def test_registers():
    registers = model.Registers()
    check("memory while running", registers.write(model.MAP_BASE, 5), model.SLVERR)
    check("set 5", registers.write(0x200 + 5 * 0x20, 1), model.DECERR)
    check("read-only", registers.write(model.STATUS, 1), model.SLVERR)
    registers.write(model.CHI2_CUT, 0xFFFFFFFF)
    check("holding not applied", registers.read(model.CHI2_CUT), (model.OKAY, 0))
    registers.write(model.CONTROL, 1)
    check("applied after commit", registers.read(model.CHI2_CUT), (model.OKAY, 0x7FFFF))
    check("epoch toggles", registers.epoch, 1)
    registers.write(model.CONTROL, 2)
    check("memory while held", registers.write(model.MAP_BASE + 4, 0x12345678), model.OKAY)
    check("map value", registers.configuration().map_value(0, 1), 0x5678)


for test in (test_quality, test_ranking, test_map_clamp, test_three_plane, test_realign, test_word,
             test_registers):
    test()

print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
