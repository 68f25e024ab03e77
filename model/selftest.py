#!/usr/bin/env python3
import itertools
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import enif_model  # noqa: E402
import footprint  # noqa: E402
import gen_cases  # noqa: E402
import scenarios  # noqa: E402

WRITE = 0
READ = 1
MODE_START = 1000
LONG = "--long" in sys.argv
failures = []


# SCENARIO HELPERS

def frame(cycle, kind, address, data=0):
    return [(cycle, 1, (kind << 30) | address), (cycle + 1, 0, data)]


def mode_frames(modes, first_cycle=5):
    words = []
    for k, (slot, (log2w, log2h)) in enumerate(sorted(modes.items())):
        words += frame(first_cycle + 2 * k, WRITE, slot, (log2h << 4) | log2w)
    return words


def lane(u, v, level=0, slot=0, base=0, sideband=0, wrap_u=0, wrap_v=0):
    return dict(u=u & 0xFFFF, v=v & 0xFFFF, level=level, slot=slot, wrap_u=wrap_u, wrap_v=wrap_v,
                line_base=base, sideband=sideband)


def empty_lane():
    return lane(0, 0)


def trilinear(u, v, level, base, level_base, earliest=MODE_START, slot=0, peak=False):
    return dict(earliest=earliest, trilinear=True, lane_valid=3, peak=peak,
                lanes=[lane(u, v, level, slot, base, 0x100 + level),
                       lane(u // 2, v // 2, level + 1, slot, level_base, 0x200 + level)])


def bilinear(first, second, earliest=MODE_START, peak=False):
    lanes = [first or empty_lane(), second or empty_lane()]
    valid = (1 if first else 0) | (2 if second else 0)
    return dict(earliest=earliest, trilinear=False, lane_valid=valid, peak=peak, lanes=lanes)


def scenario(name, pixels, modes, responder=((0, 4, 0),), ring_in=None, core_resets=(), ring_resets=(),
             end_cycle=None):
    last = max([p["earliest"] for p in pixels] + [0])
    return dict(name=name, pixels=pixels, responder=list(responder),
                ring_in=(ring_in if ring_in is not None else mode_frames(modes)),
                core_resets=[(0, 10)] + list(core_resets), ring_resets=[(0, 3)] + list(ring_resets),
                end_cycle=end_cycle or last + 40 * len(pixels) + 400)


# REFERENCE CHECKS

def reference_texels(pixel, modes):
    texels = []
    for i in range(2):
        if not (pixel["lane_valid"] >> i) & 1:
            texels += [0] * 4
            continue
        fields = pixel["lanes"][i]
        log2w, log2h = modes.get(fields["slot"], (0, 0))
        shape = footprint.footprint(fields["u"], fields["v"], fields["level"], fields["wrap_u"],
                                    fields["wrap_v"], fields["line_base"], log2w, log2h)
        for x, y in shape["corners"]:
            number = footprint.line_number(fields["line_base"], x >> 3, y >> 3, fields["level"], log2w)
            texels.append(footprint.texel(number, x, y))
    return texels


def check(name, condition, text):
    if not condition:
        failures.append(f"{name}: {text}")
    return condition


def check_texels(name, sc, result, modes_of=None):
    bad = 0
    for response in result["responses"]:
        pixel = sc["pixels"][response["pixel"]]
        modes = modes_of(response) if modes_of else MODES
        if response["texels"] != reference_texels(pixel, modes):
            bad += 1
    check(name, bad == 0, f"{bad} responses with wrong texels")


def check_answered(name, sc, result, lost=()):
    answered = {response["pixel"] for response in result["responses"]}
    missing = set(range(len(sc["pixels"]))) - answered - set(lost)
    check(name, not missing, f"pixels without a response: {sorted(missing)[:10]}")


def check_counted_latency(name, result, limit=8):
    counted = [r["cycle"] - r["accept"] for r in result["responses"] if r["latency_counted"]]
    check(name, all(value <= limit for value in counted),
          f"counted hit latency {max(counted, default=0)} above {limit}")
    return counted


def run(name, sc, revision="A", **kw):
    result = enif_model.simulate(sc, revision=revision)
    check_answered(name, sc, result, kw.get("lost", ()))
    check_texels(name, sc, result, kw.get("modes_of"))
    check_counted_latency(name, result)
    return result


MODES = {0: (8, 8), 1: (6, 6), 2: (12, 12), 3: (3, 3)}
CHAIN_0 = 0x100000
CHAIN_1 = 0x180000


def chain_base(base, level, log2w=8, log2h=8):
    offset = 0
    for k in range(level):
        width = max(1, (1 << max(0, log2w - k)) >> 3)
        height = max(1, (1 << max(0, log2h - k)) >> 3)
        offset += width * height
    return base + offset


# TESTS

def test_smoke():
    # Warm a 16x16 texel patch of levels 0 and 1, then stream it again.
    warm = [trilinear(u, v, 0, CHAIN_0, chain_base(CHAIN_0, 1)) for v in range(0, 16, 2) for u in range(0, 16, 2)]
    stream = [trilinear(u, v, 0, CHAIN_0, chain_base(CHAIN_0, 1), earliest=2000, peak=True)
              for v in range(0, 16, 2) for u in range(0, 16, 2)]
    sc = scenario("smoke", warm + stream, MODES)
    result = run("smoke", sc)
    peak = [r for r in result["responses"] if r["peak"]]
    latencies = {r["cycle"] - r["accept"] for r in peak}
    check("smoke", latencies == {6}, f"warm hit latencies {sorted(latencies)}")
    span = peak[-1]["cycle"] - peak[0]["cycle"] + 1 if peak else 1
    rate = 8 * len(peak) / span
    check("smoke", rate == 8.0, f"warm trilinear rate {rate} texels per cycle")
    return f"smoke: {len(result['responses'])} responses, warm latency {sorted(latencies)}, {rate} texels per cycle"


def test_replay():
    # Bilinear pairs of one texture and level share a half, so every pair replays.
    warm = [bilinear(lane(u, 0, 0, 0, CHAIN_0), lane(u + 2, 0, 0, 0, CHAIN_0)) for u in range(0, 32, 4)]
    stream = [bilinear(lane(u, 0, 0, 0, CHAIN_0), lane(u + 2, 0, 0, 0, CHAIN_0), earliest=2000, peak=True)
              for u in range(0, 32, 4)]
    sc = scenario("replay", warm + stream, MODES)
    result = run("replay", sc)
    peak = [r for r in result["responses"] if r["peak"]]
    latencies = {r["cycle"] - r["accept"] for r in peak}
    span = peak[-1]["cycle"] - peak[0]["cycle"] + 1
    rate = 8 * len(peak) / span
    check("replay", max(latencies) <= 9, f"replayed latencies {sorted(latencies)}")
    check("replay", 4.0 <= rate < 4.6, f"replay rate {rate} texels per cycle")
    check("replay", result["counters"]["replay"] == len(sc["pixels"]), f"replay count {result['counters']}")
    check("replay", not any(r["latency_counted"] for r in peak), "a replayed pixel counted as a hit")
    return f"replay: latencies {sorted(latencies)}, {rate:.2f} texels per cycle"


def test_r1_aligned_chain():
    pixels = []
    for level in range(0, 8):
        size = 1 << (8 - level)
        for u in range(0, min(size, 16), 2):
            pixels.append(trilinear(u, u, level, chain_base(CHAIN_0, level), chain_base(CHAIN_0, level + 1)))
    # Even levels share sets, so only one level pair is revisited warm.
    again = [dict(p, earliest=3000, peak=True) for p in pixels if p["lanes"][0]["level"] == 3]
    sc = scenario("r1_aligned", pixels + again, MODES)
    result = run("r1_aligned", sc)
    check("r1_aligned", result["counters"]["replay"] == 0, f"replays {result['counters']['replay']}")
    peak = [r for r in result["responses"] if r["peak"]]
    span = peak[-1]["cycle"] - peak[0]["cycle"] + 1
    check("r1_aligned", span == len(peak), f"{len(peak)} warm pixels over {span} cycles")

    # A chain whose levels straddle the 2^19-line boundary only replays.
    base = (1 << 19) - 0x400
    across = [trilinear(u, 0, 0, base, base + 0x400) for u in range(0, 16, 2)]
    sc = scenario("r1_across", across, MODES)
    result = run("r1_across", sc)
    check("r1_across", result["counters"]["replay"] == len(across), f"replays {result['counters']['replay']}")
    return "r1: aligned chain without replay, unaligned chain replays with correct texels"


def test_r2_same_set():
    # Both lanes in sub-array 00, set 0 of one half, different tags.
    pixels = [bilinear(lane(0, 0, 0, 2, CHAIN_1), lane(64, 0, 0, 2, CHAIN_1))]
    pixels += [bilinear(lane(64, 0, 0, 2, CHAIN_1), lane(0, 0, 0, 2, CHAIN_1), earliest=MODE_START + 200)]
    sc = scenario("r2", pixels, MODES, responder=[(0, 1, 0), (2, 7, 1)])
    result = run("r2", sc)
    # The second pixel finds lane 0's line left by the first pixel's lane 1, so it fetches one line.
    check("r2", len(result["line_requests"]) == 3, f"line requests {result['line_requests']}")
    return f"r2: answered with {len(result['line_requests'])} line requests"


def stream_latency(kinds, gaps, start=1200):
    pixels = []
    cycle = start
    for kind, gap in zip(kinds, gaps):
        cycle += gap
        if kind == "pair":
            pixels.append(bilinear(lane(4, 0, 0, 0, CHAIN_0), lane(6, 0, 0, 0, CHAIN_0), earliest=cycle))
        elif kind == "single":
            pixels.append(bilinear(lane(4, 0, 0, 0, CHAIN_0), None, earliest=cycle))
        elif kind == "identical":
            pixels.append(dict(earliest=cycle, trilinear=True, lane_valid=3, peak=False,
                               lanes=[lane(4, 0, 0, 0, CHAIN_0, 0x0001), lane(4, 0, 0, 0, CHAIN_0, 0x0002)]))
        else:
            pixels.append(trilinear(4, 0, 0, CHAIN_0, chain_base(CHAIN_0, 1), earliest=cycle))
    return pixels


def test_r3_latency():
    warm = stream_latency(["pair", "tri"], [0, 0], start=MODE_START)
    worst = 0
    runs = 0
    sweeps = [(4, (0, 1, 2))] + ([(5, (0, 1, 3))] if LONG else [])
    for length, spacing in sweeps:
        for kinds in itertools.product(("pair", "tri", "single"), repeat=length):
            for gaps in itertools.product(spacing, repeat=length - 1):
                sc = scenario("r3", warm + stream_latency(kinds, (0,) + gaps), MODES, end_cycle=1320)
                result = enif_model.simulate(sc)
                runs += 1
                counted = [r["cycle"] - r["accept"] for r in result["responses"] if r["latency_counted"]]
                if len(result["responses"]) != len(sc["pixels"]):
                    check("r3", False, f"unanswered pixels in {kinds} {gaps}")
                worst = max([worst] + counted)
                if counted and max(counted) > 8:
                    check("r3", False, f"latency {max(counted)} for {kinds} {gaps}")
                    return "r3: failed"
    three = stream_latency(["pair", "pair", "pair", "tri"], [0, 0, 0, 0])
    sc = scenario("r3_case", warm + three, MODES, end_cycle=1320)
    result = run("r3_case", sc)
    hit = result["responses"][-1]
    check("r3_case", hit["latency_counted"] and hit["cycle"] - hit["accept"] <= 8,
          f"clean hit after three replays took {hit['cycle'] - hit['accept']}")
    return f"r3: {runs} short streams, longest counted hit {worst}; three replays then a hit: {hit['cycle'] - hit['accept']}"


def test_revb_latency():
    # Revision B lifts the ready drop for identical pairs, so the bound is checked again
    # with them in every position of the stream. Streams without one run as in revision A.
    warm = stream_latency(["pair", "tri"], [0, 0], start=MODE_START)
    worst = 0
    shared = 0
    runs = 0
    for kinds in itertools.product(("pair", "tri", "single", "identical"), repeat=4):
        if "identical" not in kinds:
            continue
        for gaps in itertools.product((0, 1, 2), repeat=3):
            sc = scenario("revb", warm + stream_latency(kinds, (0,) + gaps), MODES, end_cycle=1320)
            result = enif_model.simulate(sc, revision="B")
            runs += 1
            if len(result["responses"]) != len(sc["pixels"]):
                check("revb", False, f"unanswered pixels in {kinds} {gaps}")
            counted = [r["cycle"] - r["accept"] for r in result["responses"] if r["latency_counted"]]
            shared += sum(1 for r in result["responses"] if r["latency_counted"] and r["pixel"] >= 2
                          and kinds[r["pixel"] - 2] == "identical")
            worst = max([worst] + counted)
            if counted and max(counted) > 8:
                check("revb", False, f"latency {max(counted)} for {kinds} {gaps}")
                return "revb: failed"
    return f"revb: {runs} short streams with identical pairs, {shared} counted shared issues, longest counted hit {worst}"


def test_revb_saving():
    # Forty warm identical pairs back to back, and offered every other cycle.
    text = []
    for spacing in (0, 2):
        pixels = stream_latency(["identical"], [0], start=MODE_START)
        pixels += stream_latency(["identical"] * 40, [0] + [spacing] * 39, start=1200)
        sc = scenario("revb_saving", pixels, MODES, end_cycle=1500)
        spans = []
        for revision in ("A", "B"):
            result = run("revb_saving", sc, revision=revision)
            answered = {r["pixel"]: r for r in result["responses"]}
            spans.append(answered[40]["cycle"] - answered[1]["accept"])
        text.append(f"{spans[0]} and {spans[1]}")
        expected = [85, 45] if spacing == 0 else [87, 84]
        check("revb_saving", spans == expected, f"spacing {spacing}: {spans}, expected {expected}")
    return f"revb: 40 warm identical pairs end after {text[0]} cycles back to back, {text[1]} every other cycle"


def test_r4_saturation():
    ring_in = mode_frames({0: (8, 8), 2: (12, 12)}) + frame(20, WRITE, 4, 0xDD) + frame(24, READ, 4)
    pixels = [bilinear(lane(0, 0, 0, 4, CHAIN_1), lane(4095, 0, 0, 4, CHAIN_1)),
              bilinear(lane(4095, 4095, 0, 4, CHAIN_1), lane(-1, -1, 0, 4, CHAIN_1, wrap_u=2, wrap_v=2))]
    for p in pixels:
        p["earliest"] = MODE_START
    sc = scenario("r4", pixels, None, ring_in=ring_in)
    modes = {0: (8, 8), 2: (12, 12), 4: (12, 12)}
    result = run("r4", sc, modes_of=lambda r: modes)
    replies = [data for cycle, first, data in result["ring_out"] if not first]
    check("r4", 0xCC in replies, f"mode write of 13 did not read back 12: {[hex(d) for d in replies]}")
    return "r4: mode fields saturate at 12, edge texels of a 4096-wide level correct"


def test_r6_reset_in_miss():
    pixels = [trilinear(0, 0, 0, CHAIN_0, chain_base(CHAIN_0, 1))]
    pixels += [trilinear(32, 0, 0, CHAIN_0, chain_base(CHAIN_0, 1), earliest=MODE_START + 100)]
    sc = scenario("r6", pixels, MODES, responder=[(0, 30, 2)], core_resets=[(MODE_START + 110, 3)])
    result = enif_model.simulate(sc)
    answered = [r["pixel"] for r in result["responses"]]
    check("r6", answered == [0], f"answered {answered}")
    after = [c for c, a in result["line_requests"] if c >= MODE_START + 110]
    check("r6", not after, f"line requests after the reset: {after}")

    # An access in the first cycle after the reset, once the modes are back.
    pixels.append(trilinear(32, 0, 0, CHAIN_0, chain_base(CHAIN_0, 1), earliest=MODE_START + 114))
    sc = scenario("r6_after", pixels, MODES, responder=[(0, 30, 2)], core_resets=[(MODE_START + 110, 3)])
    result = run("r6_after", sc, lost=(1,))
    answered = [r["pixel"] for r in result["responses"]]
    check("r6_after", answered == [0, 2], f"answered {answered}")
    return f"r6: pixel in a miss at reset dropped, no ghost request, next pixel answered at {result['responses'][-1]['cycle']}"


def test_r8_mode_change():
    first = [bilinear(lane(0, 8, 0, 1, CHAIN_1, 1), None, earliest=MODE_START + 10 * k) for k in range(3)]
    later = [bilinear(lane(0, 8, 0, 1, CHAIN_1, 2), None, earliest=2200 + 10 * k) for k in range(3)]
    ring_in = mode_frames({1: (6, 6)}) + frame(260, WRITE, 1, 0x77)
    sc = scenario("r8", first + later, None, ring_in=ring_in)
    result = run("r8", sc, modes_of=lambda r: {1: (6, 6)} if r["pixel"] < 3 else {1: (7, 7)})
    numbers = sorted({a for c, a in result["line_requests"]})
    check("r8", numbers == [CHAIN_1 + 8, CHAIN_1 + 16], f"line requests {[hex(n) for n in numbers]}")
    return "r8: lines refetched at the new width after a mode update"


def test_r9_reset_with_valid():
    pixels = [trilinear(0, 0, 0, CHAIN_0, chain_base(CHAIN_0, 1), earliest=MODE_START + 60)]
    sc = scenario("r9", pixels, MODES, core_resets=[(MODE_START + 60, 4)])
    result = run("r9", sc)
    accept = result["responses"][0]["accept"]
    check("r9", accept > MODE_START + 60 + 5, f"accepted at {accept}, inside the reset")
    return f"r9: pixel offered into a reset accepted at {accept}, after the modes returned"


def test_r11_ready_patterns():
    text = []
    for responder in ([(1, 1, 0)], [(0, 1, 0)], [(3, 2, 1), (0, 1, 0)]):
        pixels = [trilinear(u, v, 0, CHAIN_0, chain_base(CHAIN_0, 1)) for v in (0, 8, 16) for u in (0, 8, 16)]
        sc = scenario("r11", pixels, MODES, responder=responder)
        result = run("r11", sc)
        numbers = [a for c, a in result["line_requests"]]
        check("r11", len(numbers) == len(set(numbers)), f"a line requested twice with {responder}")
        text.append(str(len(numbers)))
    return f"r11: every line requested once under three ready patterns ({', '.join(text)} requests)"


def test_r20_reset_after_apply():
    # A core reset three edges after a mode set's apply, then slot 3 written from 8x8 to 32x32.
    text = []
    for period in (1176, 1052):
        sc = scenarios.core_reset_apply(period, combinations=((3, 1, 24),))
        transfers = sc.pop("notes")["claims"]["wide transfers"]
        sc["end_cycle"] = sc["pixels"][-1]["earliest"] + 2000
        for tag_sets in (16, 8):
            result = enif_model.simulate(sc, tag_sets=tag_sets, core_period_ps=period)
            answered = {r["pixel"]: r for r in result["responses"]}
            for index in transfers:
                expected = reference_texels(sc["pixels"][index], {3: (5, 5)})
                check("r20", index in answered and answered[index]["texels"] == expected,
                      f"{period} ps, {tag_sets} sets: slot 3 transfer {index} without the 32x32 size")
            text.append(f"{period} ps with {tag_sets} sets")
    return f"r20: slot 3 transfers after a reset at the apply checked for 32x32 at {', '.join(text)}"


def test_r21_status_after_reset():
    # STATUS read back to back from a core reset in a mode set until req_ready rises.
    reads = 0
    for period in (1176, 1052):
        sc = scenarios.core_reset_status(period)
        windows = sc.pop("notes")["claims"]["status windows"]
        sc["end_cycle"] = sc["pixels"][-1]["earliest"] + 2000
        result = enif_model.simulate(sc, core_period_ps=period)
        values = [gen_cases.reply_data(result, at) for first, last in windows for at in range(first, last, 2)]
        check("r21", values and all(value == 2 for value in values),
              f"{period} ps: STATUS read {sorted(set(values), key=str)}, expected 2 throughout")
        reads += len(values)
    return f"r21: {reads} STATUS reads from a core reset to req_ready checked for 2 at both periods"


def test_mode_arrival():
    # The reset mode set crosses in ring cycles, so the first acceptance moves with the core period.
    text = []
    for period, expected in ((1176, 410), (1052, 457)):
        sc = scenario("arrival", [bilinear(lane(1, 1, 0, 0, CHAIN_0), None, earliest=0)], None, ring_in=[],
                      end_cycle=600)
        result = enif_model.simulate(sc, core_period_ps=period)
        accept = result["responses"][0]["accept"] if result["responses"] else None
        check("arrival", accept == expected, f"{period} ps: first pixel accepted at {accept}, expected {expected}")
        text.append(f"{accept} at {period} ps")
    return f"arrival: a pixel offered from reset is accepted at edge {' and '.join(text)}"


def main():
    tests = [test_smoke, test_replay, test_r1_aligned_chain, test_r2_same_set, test_r3_latency,
             test_revb_latency, test_revb_saving, test_r4_saturation, test_r6_reset_in_miss, test_r8_mode_change, test_r9_reset_with_valid,
             test_r11_ready_patterns, test_r20_reset_after_apply, test_r21_status_after_reset, test_mode_arrival]
    passed = 0
    for test in tests:
        before = len(failures)
        try:
            text = test()
        except enif_model.ModelError as error:
            failures.append(f"{test.__name__}: model error: {error}")
            text = f"{test.__name__}: model error"
        status = "ok  " if len(failures) == before else "FAIL"
        passed += len(failures) == before
        print(f"{status} {text}")
    for failure in failures:
        print(f"     {failure}")
    print(f"{passed} passed, {len(tests) - passed} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
