import copy
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import enif_model  # noqa: E402

CORE_PERIOD_PS = enif_model.CORE_PERIOD_PS
RING_PERIOD_PS = 5000
RING_FIRST_EDGE_PS = 1003

# RING FRAMES
WRITE = 0
READ = 1
REPLY = 2
REPLY_OTHER = 3

CONTROL = 0x10
INVALIDATE = 0x11
STATUS = 0x12
HIT_COUNT = 0x13
MISS_COUNT = 0x14
REPLAY_COUNT = 0x15
STRAY_FILL_COUNT = 0x16

REPEAT = 0
MIRROR = 1
CLAMP = 2
CLAMP_OTHER = 3

BLOCK_LINES = 1 << 19


def header(kind, address, hop=0):
    return (kind << 30) | ((hop & 0xFF) << 22) | (address & 0xFF)


# The first rising core edge comes half a period after time 0.
def core_after_ring(ring_cycle, core_period_ps):
    first_edge = core_period_ps // 2
    return (RING_FIRST_EDGE_PS + RING_PERIOD_PS * ring_cycle - first_edge) // core_period_ps + 1


def ring_after_core(cycle, core_period_ps):
    first_edge = core_period_ps // 2
    return max(0, (first_edge + core_period_ps * cycle - RING_FIRST_EDGE_PS) // RING_PERIOD_PS + 1)


def fill_schedule(responder, core_resets, line_requests):
    """Cycle, request number and row of every fill beat that the L1.5 responder schedules."""
    lows = sorted(edge + k for edge, length in core_resets for k in range(length))
    beats = []
    last = -1
    previous = -1
    for number, (cycle, address) in enumerate(line_requests):
        if any(previous < low <= cycle for low in lows):
            last = -1
        delay, latency, gap = responder[number % len(responder)]
        start = max(cycle + latency, last + 1)
        beats += [(start + row * (1 + gap), number, row) for row in range(8)]
        last = start + 7 * (1 + gap)
        previous = cycle
    return beats


def crossing_trace(scenario, core_period_ps, late_apply=0):
    """Model result, with the crossings traced edge by edge.

    Before every core edge: (slot held by the ring, slot 15 staged, mode set pending,
    pipeline empty, invalidate pending, snapshot acknowledge). After every ring edge:
    (invalidate request, snapshot request).
    late_apply holds the pipeline busy for that many cycles after each core reset, which
    shows whether the exact apply cycle after a reset reaches the ring.
    """
    core = []
    ring = []

    class Probe(enif_model.RingModel):
        quiet = 0

        def core_outputs(self, pipe_empty):
            return super().core_outputs(pipe_empty and not self.quiet)

        def core_edge(self, core_rst, pipe_empty, *counts):
            pipe_empty = int(bool(pipe_empty) and not self.quiet)
            mode_pending, invalidate_pending = self._pending()
            core.append((self.hold_slot, self.mode_staged, mode_pending, pipe_empty, invalidate_pending,
                         self.snapshot_ack))
            super().core_edge(core_rst, pipe_empty, *counts)
            self.quiet = late_apply if core_rst else max(0, self.quiet - 1)

        def ring_edge(self, *inputs):
            super().ring_edge(*inputs)
            ring.append((self.invalidate_request, self.snapshot_request))

    saved = enif_model.RingModel
    enif_model.RingModel = Probe
    try:
        result = enif_model.simulate(scenario, core_period_ps=core_period_ps)
    finally:
        enif_model.RingModel = saved
    return result, core, ring


def ready_trace(scenario, core_period_ps):
    """req_ready as the bench sees it before every core edge."""
    ready = []

    class Probe(enif_model.Core):
        def edge(self, e, core_rst, *inputs):
            ready.append(int(self.ready and not core_rst))
            return super().edge(e, core_rst, *inputs)

    saved = enif_model.Core
    enif_model.Core = Probe
    try:
        enif_model.simulate(scenario, core_period_ps=core_period_ps)
    finally:
        enif_model.Core = saved
    return ready


class Texture:
    """A mip chain bound to a slot, its levels stored one after another from base."""

    def __init__(self, slot, log2w, log2h, base):
        self.slot = slot
        self.log2w = log2w
        self.log2h = log2h
        self.base = base

    @property
    def mode(self):
        return (self.log2h << 4) | self.log2w

    def size(self, level):
        return 1 << max(0, self.log2w - level), 1 << max(0, self.log2h - level)

    def level_base(self, level):
        base = self.base
        for k in range(level):
            width, height = self.size(k)
            base += max(1, width >> 3) * max(1, height >> 3)
        return base & ((1 << 40) - 1)


class Builder:
    """Collects pixels, ring words and reset events of one scenario in time order."""

    def __init__(self, name, responder, core_period_ps):
        self.name = name
        self.core_period_ps = core_period_ps
        self.responder = list(responder)
        self.pixels = []
        self.ring_in = []
        self.core_resets = [(0, 10)]
        self.ring_resets = [(0, 3)]
        self.ring_next = 6
        self.cycle = 0
        self.sideband = 0
        self.modes = {}
        self.epochs = []
        self.unsettled = None
        self.claims = {}
        self.measure = None

    # CLOCK CROSSINGS
    def core_after_ring(self, ring_cycle):
        return core_after_ring(ring_cycle, self.core_period_ps)

    def ring_after_core(self, cycle):
        return ring_after_core(cycle, self.core_period_ps)

    def crossing_trace(self, scenario, late_apply=0):
        return crossing_trace(scenario, self.core_period_ps, late_apply)

    # RING
    def frame(self, kind, address, data=0, hop=0, at=None):
        start = self.ring_next if at is None else at
        if start < self.ring_next:
            raise ValueError(f"{self.name}: ring frame at {start} overlaps the previous one")
        self.ring_in.append((start, 1, header(kind, address, hop)))
        self.ring_in.append((start + 1, 0, data & 0xFFFFFFFF))
        self.ring_next = start + 2
        return start

    def word(self, first, data, at=None):
        start = self.ring_next if at is None else at
        if start < self.ring_next:
            raise ValueError(f"{self.name}: ring word at {start} overlaps the previous one")
        self.ring_in.append((start, first, data & 0xFFFFFFFF))
        self.ring_next = start + 1
        return start

    def write(self, address, data, at=None):
        start = self.frame(WRITE, address, data, at=at)
        if address <= 0x0F and self.unsettled is None:
            self.unsettled = self.core_after_ring(start) - 1
        return start

    def read(self, address, at=None):
        return self.frame(READ, address, at=at)

    def ring_now(self):
        return max(self.ring_next, self.ring_after_core(self.cycle))

    # The vectors are fixed, so the model stands in for the replies when deciding how long to poll or wait.
    def scenario_until(self, end_cycle):
        scenario = self.build(end_cycle)
        scenario.pop("notes")
        return scenario

    def run_model(self, end_cycle):
        return enif_model.simulate(self.scenario_until(end_cycle), core_period_ps=self.core_period_ps)

    def poll_status(self, mask=3, spacing=3, limit=120):
        at = self.ring_now()
        for k in range(limit):
            at = self.read(STATUS, at=max(self.ring_next, at + (spacing if k else 0)))
            reply = at + 2
            result = self.run_model(self.core_after_ring(reply + 1) + 2)
            values = [data for cycle, first, data in result["ring_out"] if cycle == reply and not first]
            if values and values[0] & mask == 0:
                break
        else:
            raise ValueError(f"{self.name}: STATUS still busy after {limit} polls")
        self.cycle = max(self.cycle, self.core_after_ring(at + 3))

    def ring_edge_between(self, first, last):
        """Whether a ring edge falls between core edges first and last."""
        return self.core_after_ring(self.ring_after_core(first)) <= last

    def ready_edge(self, after, horizon=3000):
        """First edge from after on at which req_ready is high."""
        ready = ready_trace(self.scenario_until(after + horizon), self.core_period_ps)
        return next(edge for edge in range(after, len(ready)) if ready[edge])

    def apply_edge(self, after, horizon=1500):
        """First edge after the given one that applies a mode set."""
        trace = self.crossing_trace(self.scenario_until(after + horizon))[1]
        return next(edge for edge in range(after + 1, len(trace)) if trace[edge][2] and trace[edge][3])

    def fill_beats(self, result):
        return [(cycle, row) for cycle, number, row in fill_schedule(self.responder, self.core_resets,
                                                                      result["line_requests"])]

    def drain(self, margin=20):
        """Wait until every pixel so far has been answered and no line request is left."""
        horizon = max([self.cycle] + [pixel["earliest"] for pixel in self.pixels]) + 100 * len(self.pixels) + 2000
        result = self.run_model(horizon)
        times = [response["cycle"] for response in result["responses"]]
        times += [cycle + 80 for cycle, address in result["line_requests"]]
        self.cycle = max([self.cycle] + [time + margin for time in times])

    def program(self, textures, raw=None):
        # Mode registers first, then STATUS polled until the mode set has reached the core.
        self.ring_next = max(self.ring_next, self.ring_after_core(self.cycle))
        for texture in textures:
            value = raw.get(texture.slot, texture.mode) if raw else texture.mode
            self.write(texture.slot, value)
            self.modes[texture.slot] = (texture.log2w, texture.log2h)
        self.stable_modes_after_poll()

    def stable_modes_after_poll(self):
        # Pixels accepted between the first mode write and the last poll may see either mode set.
        unsettled = self.cycle if self.unsettled is None else self.unsettled
        self.poll_status(mask=2)
        self.epochs = [(start, self.cycle if end is None else end, modes) for start, end, modes in self.epochs]
        self.epochs.append((unsettled, self.cycle, dict(self.modes)))
        self.unsettled = None

    def invalidate(self):
        self.ring_next = max(self.ring_next, self.ring_after_core(self.cycle))
        self.write(INVALIDATE, 1)
        self.poll_status(mask=1)

    def clear_at_snapshot_start(self, address):
        # The data word is taken at the ring edge that starts a counter snapshot, so the
        # clear must reach the core with that snapshot.
        ring = self.crossing_trace(self.scenario_until(self.core_after_ring(self.ring_next + 40)))[2]
        start = next(j for j in range(self.ring_next + 2, len(ring)) if ring[j][1] and not ring[j - 1][1])
        self.write(address, 0, at=start - 2)

    def read_counters(self, clear=False, drain=True, cycle=None):
        if drain:
            self.drain()
        when = self.cycle if cycle is None else cycle
        for address in (HIT_COUNT, MISS_COUNT, REPLAY_COUNT, STRAY_FILL_COUNT):
            self.read(address, at=max(self.ring_next, self.ring_after_core(when)))
        if clear:
            for address in (HIT_COUNT, MISS_COUNT, REPLAY_COUNT, STRAY_FILL_COUNT):
                self.write(address, 0)

    # RESETS
    def core_reset(self, edge, length):
        self.core_resets.append((edge, length))

    def ring_reset(self, edge, length):
        self.ring_resets.append((edge, length))
        # The ring side sends its reset mode set to the core afterwards.
        for slot in list(self.modes):
            self.modes[slot] = (0, 0)
        self.epochs.append((self.core_after_ring(edge) - 1, None, None))

    # PIXELS
    def lane(self, texture, level, u, v, wrap_u=REPEAT, wrap_v=REPEAT):
        # Consecutive sidebands differ in about half of their bits, so every bit toggles.
        self.sideband += 1
        return dict(u=u & 0xFFFF, v=v & 0xFFFF, level=level, slot=texture.slot, wrap_u=wrap_u, wrap_v=wrap_v,
                    line_base=texture.level_base(level), sideband=(self.sideband * 0x9E37) & 0xFFFF)

    def add(self, lanes, trilinear=False, peak=False, earliest=None):
        valid = (1 if lanes[0] else 0) | (2 if lanes[1] else 0)
        empty = dict(u=0, v=0, level=0, slot=0, wrap_u=0, wrap_v=0, line_base=0, sideband=0)
        self.pixels.append(dict(earliest=self.cycle if earliest is None else earliest, trilinear=trilinear,
                                lane_valid=valid, peak=peak, lanes=[lanes[0] or empty, lanes[1] or empty]))

    def trilinear(self, texture, level, u, v, wrap_u=REPEAT, wrap_v=REPEAT, peak=False, earliest=None):
        finer = self.lane(texture, level, u, v, wrap_u, wrap_v)
        coarser = self.lane(texture, level + 1, u >> 1, v >> 1, wrap_u, wrap_v)
        self.add([finer, coarser], trilinear=True, peak=peak, earliest=earliest)

    def identical(self, texture, level, u, v, wrap_u=REPEAT, wrap_v=REPEAT):
        # Both level-requests of a trilinear pixel clamped to one level.
        first = self.lane(texture, level, u, v, wrap_u, wrap_v)
        second = dict(first, sideband=first["sideband"] ^ 0xFFFF)
        self.add([first, second], trilinear=True)

    def bilinear(self, first, second, earliest=None):
        self.add([first, second], earliest=earliest)

    def wait(self, cycles):
        self.cycle += cycles

    def build(self, end_cycle=None):
        return dict(name=self.name, pixels=self.pixels, responder=self.responder, ring_in=sorted(self.ring_in),
                    core_resets=self.core_resets, ring_resets=self.ring_resets, end_cycle=end_cycle,
                    notes=dict(epochs=self.epochs, claims=dict(self.claims), measure=self.measure))


# TEXTURES
# Every chain starts on a 2^19-line boundary unless a case says otherwise.
ROCK = Texture(0, 8, 8, 0x100000)
BRICK = Texture(1, 6, 6, 0xA5_4008_0000)
TERRAIN = Texture(2, 12, 12, 0x3F_FFF0_0000)
DECAL = Texture(3, 4, 4, 0x00_0200_0000)
BANNER = Texture(4, 7, 5, 0x12_3450_0000)
COLUMN = Texture(5, 3, 12, 0x7C_0000_0000)
COMMON = [ROCK, BRICK, TERRAIN, DECAL, BANNER, COLUMN]
# Level 0 of WALK_EVEN and level 1 of WALK_ODD fall in half 0, and their slots differ in every bit.
WALK_EVEN = Texture(10, 12, 12, 0x60_0000_0000)
WALK_ODD = Texture(5, 12, 12, 0x20_0000_0000)


def warm_region(builder, texture, level, size=64, step=8):
    """Touch every line of a size x size texel region of level and level + 1 once."""
    points = list(range(0, size - 1, step)) + [size - 2]
    for v in points:
        for u in points:
            builder.trilinear(texture, level, u, v)


# SCENARIOS

def smoke(core_period_ps):
    builder = Builder("smoke", [(0, 3, 0)], core_period_ps)
    builder.program([ROCK, BRICK])
    for v in (0, 8):
        for u in range(0, 16, 4):
            builder.trilinear(ROCK, 0, u, v)
    for v in (0, 8):
        for u in range(0, 16, 4):
            builder.trilinear(ROCK, 0, u + 1, v + 1)
    builder.bilinear(builder.lane(BRICK, 0, 3, 5), builder.lane(ROCK, 1, 9, 2))
    builder.bilinear(builder.lane(BRICK, 0, 3, 5), None)
    builder.bilinear(None, None)
    builder.bilinear(None, builder.lane(ROCK, 1, 9, 2))
    builder.bilinear(None, None)
    builder.bilinear(None, None)
    builder.wait(120)
    builder.read_counters()
    return builder.build()


def workload(core_period_ps):
    rng = random.Random(2026)
    builder = Builder("workload", [(0, 4, 0), (1, 6, 0), (0, 9, 1), (2, 5, 0)], core_period_ps)
    builder.program(COMMON)

    # Cold mixed traffic
    for k in range(160):
        choice = rng.random()
        if choice < 0.4:
            builder.trilinear(TERRAIN, rng.randrange(0, 4), rng.randrange(-64, 512), rng.randrange(-64, 512),
                              rng.choice([REPEAT, MIRROR, CLAMP]), rng.choice([REPEAT, MIRROR, CLAMP]))
        elif choice < 0.7:
            builder.bilinear(builder.lane(BRICK, 0, rng.randrange(64), rng.randrange(64)),
                             builder.lane(BRICK, 0, rng.randrange(64), rng.randrange(64)))
        elif choice < 0.85:
            builder.bilinear(builder.lane(BANNER, 1, rng.randrange(64), rng.randrange(16)),
                             builder.lane(DECAL, 0, rng.randrange(16), rng.randrange(16)))
        else:
            builder.trilinear(COLUMN, rng.randrange(0, 3), rng.randrange(8), rng.randrange(4096))

    # Warm trilinear phase on one 64 x 64 region of levels 0 and 1
    warm_region(builder, ROCK, 0)
    for k in range(420):
        builder.trilinear(ROCK, 0, rng.randrange(63), rng.randrange(63), peak=True)

    # Counter snapshots read while the counters are moving
    for cycle in (1500, 3000, 4500, 6000, 7500, 9000):
        builder.read_counters(drain=False, cycle=builder.cycle + cycle)

    # Mixed traffic with replays, misses and idle gaps
    for k in range(240):
        choice = rng.random()
        if choice < 0.3:
            builder.trilinear(ROCK, 0, rng.randrange(63), rng.randrange(63))
        elif choice < 0.55:
            builder.bilinear(builder.lane(ROCK, 0, rng.randrange(63), rng.randrange(63)),
                             builder.lane(ROCK, 0, rng.randrange(63), rng.randrange(63)))
        elif choice < 0.75:
            builder.trilinear(TERRAIN, rng.randrange(0, 11), rng.randrange(4096), rng.randrange(4096))
        elif choice < 0.9:
            builder.bilinear(builder.lane(ROCK, 1, rng.randrange(31), rng.randrange(31)), None)
        else:
            builder.bilinear(None, builder.lane(BRICK, rng.randrange(7), rng.randrange(64), rng.randrange(64)))
        if rng.random() < 0.05:
            builder.wait(rng.randrange(5, 40))
    builder.wait(150)
    builder.read_counters()
    return builder.build()


def replay_sets(core_period_ps):
    builder = Builder("replay_sets", [(0, 2, 0), (1, 5, 1)], core_period_ps)
    builder.program([ROCK, BRICK, TERRAIN])

    # Lines (0,0) and (8,0) of one level: sub-array 00, set 0 of one half, both lanes cold
    builder.bilinear(builder.lane(ROCK, 0, 0, 0), builder.lane(ROCK, 0, 64, 0))
    builder.bilinear(builder.lane(ROCK, 0, 64, 0), builder.lane(ROCK, 0, 0, 0))
    builder.bilinear(builder.lane(ROCK, 0, 0, 0), builder.lane(ROCK, 0, 64, 0))
    builder.wait(60)

    # Four lines per lane, every sub-array contended set by set
    builder.bilinear(builder.lane(TERRAIN, 0, 7, 7), builder.lane(TERRAIN, 0, 71, 7))
    builder.bilinear(builder.lane(TERRAIN, 0, 71, 71), builder.lane(TERRAIN, 0, 7, 71))
    builder.bilinear(builder.lane(TERRAIN, 2, 199, 135), builder.lane(TERRAIN, 2, 7, 7))
    builder.wait(60)

    # One lane hits and the other misses, in both orders
    builder.bilinear(builder.lane(ROCK, 0, 2, 2), builder.lane(ROCK, 0, 130, 2))
    builder.bilinear(builder.lane(ROCK, 0, 130, 40), builder.lane(ROCK, 0, 3, 3))
    builder.wait(60)

    # Line A of one lane and line B of the other share a set in each sub-array in turn. The
    # lane holding A also misses a second line, so B's victim clear must drop its hit on A.
    for line in range(4):
        for holder in (1, 0):
            x = 128 * line + 64 * holder + 18 + (line & 1)
            y = 10 + (line >> 1)
            builder.bilinear(builder.lane(TERRAIN, 0, 8 * x + 2, 8 * y + 2), None)
            spanning = builder.lane(TERRAIN, 0, 8 * x + 7, 8 * y + 2)
            other = builder.lane(TERRAIN, 0, 8 * (x + 8) + 2, 8 * y + 2)
            if holder:
                builder.bilinear(other, spanning)
            else:
                builder.bilinear(spanning, other)
    builder.wait(60)

    # Same-half pairs around a few conflicting lines, with shared, evicted and held lines
    stress = random.Random(23)
    for k in range(300):
        lanes = []
        for lane in range(2):
            x = stress.choice([0, 1, 8, 9]) * 8 + stress.randrange(8)
            y = stress.choice([0, 1, 8]) * 8 + stress.randrange(8)
            lanes.append(builder.lane(TERRAIN, 3, x, y))
        if stress.random() < 0.2:
            lanes[stress.randrange(2)] = None
        builder.bilinear(*lanes)
    builder.wait(60)

    # Warm a patch, then three colliding pixels followed by a clean hit
    for u in range(0, 16, 4):
        builder.trilinear(BRICK, 0, u, 4)
    builder.drain()
    for gap in (0, 1, 2, 3):
        for k in range(3):
            builder.bilinear(builder.lane(BRICK, 0, 4 + k, 4), builder.lane(BRICK, 0, 8 - k, 5))
            builder.wait(gap)
        builder.trilinear(BRICK, 0, 6, 4)
        builder.wait(30)

    # Streams of colliding pairs, single lanes and trilinear hits
    rng = random.Random(7)
    for k in range(80):
        kind = rng.choice(["pair", "single", "tri", "identical"])
        u = rng.randrange(12)
        if kind == "pair":
            builder.bilinear(builder.lane(BRICK, 0, u, 4), builder.lane(BRICK, 0, 12 - u, 5))
        elif kind == "single":
            builder.bilinear(builder.lane(BRICK, 0, u, 4) if rng.random() < 0.5 else None,
                             builder.lane(BRICK, 0, u, 5))
        elif kind == "tri":
            builder.trilinear(BRICK, 0, u, 4)
        else:
            builder.identical(BRICK, 6, u, 4)
        if rng.random() < 0.2:
            builder.wait(rng.randrange(1, 4))
    builder.wait(100)
    builder.read_counters()
    return builder.build()


def wrap(core_period_ps):
    builder = Builder("wrap", [(0, 3, 0)], core_period_ps)
    wide = Texture(6, 12, 12, 0x55_0000_0000)
    builder.program([DECAL, BANNER, COLUMN, wide], raw={wide.slot: 0xDD})
    builder.read(wide.slot)

    # Every wrap pair on small and clamped levels
    modes = [REPEAT, MIRROR, CLAMP, CLAMP_OTHER]
    for level in (0, 2, 3, 4, 5, 12):
        for wrap_u in modes:
            for wrap_v in modes:
                for u, v in ((-1, -1), (15, 15), (-17, 3), (7, -33), (32767, -32768)):
                    builder.bilinear(builder.lane(DECAL, level, u, v, wrap_u, wrap_v), None)

    # Non-square levels and mirrored edges
    for level in range(0, 8):
        for wrap_u, wrap_v in ((MIRROR, CLAMP), (CLAMP, MIRROR), (REPEAT, MIRROR)):
            width, height = BANNER.size(level)
            builder.trilinear(BANNER, level, width - 1, height - 1, wrap_u, wrap_v)
            builder.bilinear(builder.lane(BANNER, level, -width, 2 * height - 1, wrap_u, wrap_v), None)
    for v in (0, 4095, 4096, -1, 8191):
        builder.bilinear(builder.lane(COLUMN, 0, 7, v, MIRROR, REPEAT), builder.lane(COLUMN, 1, -1, v, CLAMP, MIRROR))

    # Edges of a 4096-wide level, mode written as 13 and read back as 12
    for u, v in ((0, 0), (4095, 0), (4096, 0), (4095, 4095), (-1, 4095), (8191, 4096)):
        for wrap_mode in (REPEAT, MIRROR, CLAMP):
            builder.bilinear(builder.lane(wide, 0, u, v, wrap_mode, wrap_mode), None)
    builder.bilinear(builder.lane(wide, 0, 0, 0), builder.lane(wide, 0, 4095, 0))

    # Every size against every level it has, in each lane and wrap mode. The points sit on the
    # mirror fold, at and past the clamp edges and below zero, so each mask and steering bit counts.
    builder.drain()
    sizes = [Texture(log2, log2, 12 - log2, 0x31_0000_0000 + (log2 << 20)) for log2 in range(13)]
    builder.program(sizes)

    def edges(size):
        return [size + 1, size + 2, size - 1, size, 2 * size + 1, 2 * size - 9, -1, -2, -3, 3 * size - 1,
                0, size - 2]

    for log2 in range(13):
        for level in range(log2 + 2):
            width, height = sizes[log2].size(level)
            across, down = edges(width), edges(height)
            for mode in (REPEAT, MIRROR, CLAMP):
                for k in range(12):
                    builder.bilinear(builder.lane(sizes[log2], level, across[k], down[(k + 1) % 12], mode, mode),
                                     builder.lane(sizes[log2], level, across[(k + 3) % 12], down[(k + 7) % 12], mode,
                                                  mode))
    sweep = random.Random(29)
    for k in range(120):
        lanes = []
        for lane in range(2):
            texture = sizes[sweep.randrange(13)]
            level = sweep.randrange(13)
            width, height = texture.size(level)
            u, v = [sweep.choice(edges(size) + [sweep.randrange(-4096, 4096)]) for size in (width, height)]
            lanes.append(builder.lane(texture, level, u, v, sweep.randrange(4), sweep.randrange(4)))
        builder.bilinear(*lanes)

    # Line numbers whose add carries through every run of the low 18 bits and into the top
    rng = random.Random(17)
    cases = [(start, last) for start in range(18) for last in range(start, 18)]
    cases = [((rng.randrange(1 << 22) << 18) | ((1 << (last + 1)) - (1 << start)), 1 << start) for start, last in cases]
    cases += [((1 << 40) - 1, 1), ((1 << 40) - 1, (1 << 18) - 1), (((1 << 22) - 1) << 18 | 0x20000, 0x20000)]
    builder.drain()
    builder.program([Texture(slot, 12, 12, 0) for slot in range(16)])
    for group in range(0, len(cases), 16):
        for slot, (base, offset) in enumerate(cases[group:group + 16]):
            texture = Texture(slot, 12, 12, base)
            builder.bilinear(builder.lane(texture, 0, 8 * (offset & 511) + 3, 8 * (offset >> 9) + 5), None)
        # Each slot is bound to a new line base in the next group.
        builder.drain()
        builder.invalidate()
    builder.wait(100)
    return builder.build()


def misses(core_period_ps):
    builder = Builder("misses", [(0, 1, 0), (0, 1, 0), (1, 1, 0), (1, 2, 0), (0, 37, 0), (3, 2, 2),
                                 (0, 1, 3), (5, 60, 0), (1, 1, 1), (2, 4, 0)], core_period_ps)
    builder.program([ROCK, TERRAIN, BRICK])
    rng = random.Random(11)

    # Footprints across line corners in both lanes, split and shared halves
    for k in range(30):
        u = 8 * rng.randrange(500) + 7
        v = 8 * rng.randrange(500) + 7
        if k % 3 == 0:
            builder.trilinear(TERRAIN, 0, u, v)
        elif k % 3 == 1:
            builder.bilinear(builder.lane(TERRAIN, 0, u, v), builder.lane(TERRAIN, 0, v, u))
        else:
            builder.bilinear(builder.lane(TERRAIN, 1, u >> 1, v >> 1), builder.lane(ROCK, 0, u & 255, v & 255))
        if k % 10 == 9:
            builder.wait(rng.randrange(0, 60))

    # Requests sparse enough that the responder sees an idle port
    for k in range(10):
        builder.wait(40)
        builder.trilinear(TERRAIN, 2, rng.randrange(1024), rng.randrange(1024))

    # Every tag entry filled and probed again with each key bit at 0 and at 1
    builder.drain()
    builder.program([WALK_EVEN, WALK_ODD])
    # Each half is probed again after eight fills through the other lane, so that the tag write
    # port carries the other half's key while the entries are probed.
    rounds = [((WALK_EVEN, 0, 42, 21), (WALK_ODD, 0, 21, 42)),
              ((WALK_ODD, 1, 21, 10), (WALK_EVEN, 1, 10, 21)),
              ((WALK_EVEN, 0, 21, 42), (WALK_ODD, 0, 42, 21)),
              ((WALK_EVEN, 6, 0, 0), (WALK_ODD, 6, 0, 0)),
              ((WALK_EVEN, 6, 0, 0), (WALK_EVEN, 9, 0, 0))]

    def walk_lane(texture, level, high_x, high_y, entry):
        line, index = entry >> 4, entry & 15
        low_x = (index & 3) << 1 | (line & 1)
        low_y = (index >> 2) << 1 | (line >> 1)
        return builder.lane(texture, level, 8 * (high_x << 3 | low_x) + 2, 8 * (high_y << 3 | low_y) + 2)

    for lanes in rounds:
        for entry in range(64):
            builder.bilinear(*[walk_lane(*lane, entry) for lane in lanes])
        for lane in range(2):
            texture, level, high_x, high_y = lanes[lane]
            for entry in range(8):
                other = walk_lane(texture, level, high_x ^ 1, high_y, entry)
                builder.bilinear(*((other, None) if lane == 0 else (None, other)))
            for entry in range(64):
                builder.bilinear(*[walk_lane(*walked, entry) for walked in lanes])
    builder.wait(100)
    builder.read_counters()
    return builder.build()


def core_reset(core_period_ps):
    builder = Builder("core_reset", [(0, 4, 0), (1, 3, 0), (0, 40, 1)], core_period_ps)
    builder.program([ROCK, TERRAIN])
    start = builder.cycle
    rng = random.Random(5)

    # Warm traffic, then a reset in mid-stream with req_valid high
    warm_region(builder, ROCK, 0, size=32)
    for k in range(200):
        builder.trilinear(ROCK, 0, rng.randrange(31), rng.randrange(31))
    builder.core_reset(start + 700, 1)

    # Misses with a long responder latency, then a reset during a miss
    builder.drain()
    for k in range(40):
        builder.trilinear(TERRAIN, 0, rng.randrange(4096), rng.randrange(4096))
    builder.core_reset(builder.cycle + 120, 3)

    # An access offered in the first cycle after the reset ends
    builder.cycle = builder.cycle + 120 + 3
    builder.trilinear(ROCK, 0, 4, 4)
    builder.trilinear(ROCK, 0, 5, 5)
    for k in range(60):
        builder.trilinear(ROCK, 0, rng.randrange(31), rng.randrange(31))

    # A reset with the pipeline idle, and the next pixel right behind it
    builder.drain()
    edge = builder.cycle
    builder.core_reset(edge, 6)
    builder.cycle = edge + 6
    builder.trilinear(ROCK, 0, 9, 9)

    # A reset while slot 15 of a mode set waits for the pipeline to drain. The misses keep the
    # pipeline busy for the whole crossing, which takes about 100 ring cycles.
    builder.drain()
    for k in range(40):
        builder.trilinear(TERRAIN, 1, rng.randrange(2048), rng.randrange(2048))
    written = builder.write(BRICK.slot, BRICK.mode, at=builder.ring_after_core(builder.cycle + 30))
    builder.modes[BRICK.slot] = (BRICK.log2w, BRICK.log2h)
    trace = builder.crossing_trace(builder.scenario_until(builder.cycle + 1500))[1]
    waiting = [edge for edge, state in enumerate(trace) if edge > builder.cycle and state[:4] == (15, 1, 1, 0)]
    if not waiting or waiting[0] + 6 not in waiting:
        raise ValueError(f"core_reset: slot 15 does not wait for the drain long enough ({waiting[:1]})")
    edge = waiting[0] + 6
    builder.core_reset(edge, 2)
    builder.claims["slot 15 waiting"] = edge
    builder.cycle = edge + 2
    builder.stable_modes_after_poll()
    for u in range(0, 40, 5):
        builder.bilinear(builder.lane(BRICK, 0, u, 7), builder.lane(ROCK, 1, u, 1))

    # A reset in the middle of a line's fill beats, with misses right behind it
    builder.drain()
    for k in range(6):
        builder.trilinear(TERRAIN, 0, rng.randrange(4096), rng.randrange(4096))
    result = builder.run_model(builder.cycle + 3000)
    edge = [cycle for cycle, row in builder.fill_beats(result) if row == 3 and cycle > builder.cycle][1]
    builder.core_reset(edge, 1)
    builder.cycle = edge + 1
    for k in range(6):
        builder.trilinear(TERRAIN, 0, rng.randrange(4096), rng.randrange(4096))

    # A reset while an invalidate waits for the drain, so the core applies it in the first
    # cycle after the reset. The reset edge is chosen so that an apply two cycles later
    # would clear STATUS[0] one ring cycle later, and a read lands on that ring cycle.
    builder.drain()
    for k in range(30):
        builder.trilinear(TERRAIN, 0, rng.randrange(4096), rng.randrange(4096))
    written = builder.write(INVALIDATE, 1, at=builder.ring_after_core(builder.cycle + 40))
    scenario = builder.scenario_until(builder.core_after_ring(written) + 1500)
    trace = builder.crossing_trace(scenario)[1]
    waiting = [edge for edge, state in enumerate(trace)
               if edge > builder.core_after_ring(written) and state[4] and not state[3]]
    for edge in waiting[4:]:
        trial = dict(scenario, core_resets=scenario["core_resets"] + [(edge, 1)])
        cleared = [builder.crossing_trace(trial, late)[2] for late in (0, 2)]
        done = [next(j for j in range(written + 2, len(ring)) if not ring[j][0] and ring[j - 1][0]) for ring in cleared]
        if done[0] != done[1] and edge + 20 < waiting[-1]:
            break
    else:
        raise ValueError("core_reset: no reset edge shows the apply cycle of a waiting invalidate")
    builder.core_reset(edge, 1)
    builder.claims["invalidate waiting"] = edge
    builder.read(STATUS, at=done[0] - 1)
    builder.cycle = builder.core_after_ring(done[0] + 2)

    # Two core resets 11 edges apart while a mode set crosses slot by slot, twice over. A
    # torn set would leave some slot with its old size, and every slot gets a new size here.
    # The clamped corners of each slot show its width and height.
    builder.drain()
    sizes = [Texture(slot, (5 * slot + 3) % 13, (7 * slot + 1) % 13, 0x0B_0000_0000 + (slot << 20))
             for slot in range(16)]
    builder.ring_next = max(builder.ring_next, builder.ring_after_core(builder.cycle))
    for texture in sizes:
        builder.write(texture.slot, texture.mode)
        builder.modes[texture.slot] = (texture.log2w, texture.log2h)
    for slot, offset in ((5, 3), (12, 14)):
        scenario = builder.scenario_until(builder.cycle + 3000)
        trace = builder.crossing_trace(scenario)[1]
        staged = [edge for edge, state in enumerate(trace) if edge > builder.cycle and state[1]]
        held = [edge for edge in range(builder.cycle, staged[-1] if staged else len(trace)) if trace[edge][0] == slot]
        while held and held[-1] - held[0] != len(held) - 1:
            held.pop(0)
        edge = held[0] + offset
        builder.core_reset(edge, 1)
        builder.core_reset(edge + 11, 1)
        builder.claims.setdefault("torn set resets", []).append(edge)
        builder.cycle = edge + 12
    builder.stable_modes_after_poll()
    first = len(builder.pixels)
    for texture in sizes:
        builder.bilinear(builder.lane(texture, 0, 32767, 32767, CLAMP, CLAMP),
                         builder.lane(texture, 0, 32767, -5, CLAMP, CLAMP))
        builder.bilinear(builder.lane(texture, 0, -5, 32767, CLAMP, CLAMP),
                         builder.lane(texture, 0, 32767, 32767, CLAMP, CLAMP))
    builder.claims["every slot"] = (first, len(builder.pixels))
    builder.wait(100)
    builder.read_counters()
    return builder.build()


def stream_window(builder, texture, offered, start, ring_cycles, rng):
    """Pixels offered in every cycle from offered on, until ring_cycles ring cycles after start."""
    stop = builder.core_after_ring(builder.ring_after_core(start) + ring_cycles)
    first = len(builder.pixels)
    for k in range(stop - offered):
        builder.trilinear(texture, 0, rng.randrange(32), rng.randrange(32), earliest=offered)
    result = builder.run_model(stop + 200)
    taken = sum(1 for response in result["responses"] if response["pixel"] >= first and response["accept"] < stop)
    del builder.pixels[first + taken:]
    builder.cycle = stop


def settled_traffic(builder, narrow, stream, rng):
    """Both slots at settled sizes, so that these texels are checked against the addressing rules."""
    for k in range(32):
        builder.bilinear(builder.lane(narrow, 0, rng.randrange(-8, 8), rng.randrange(-8, 8)),
                         builder.lane(stream, 1, rng.randrange(16), rng.randrange(16)))


def core_reset_apply(core_period_ps, combinations=((1, 3, 8), (2, 2, 16), (3, 1, 24), (4, 2, 12), (5, 3, 20))):
    builder = Builder("core_reset_apply", [(0, 20, 0), (1, 29, 0), (0, 40, 1), (2, 34, 0)], core_period_ps)
    narrow = Texture(3, 3, 3, 0x1D_0000_0000)
    wide = Texture(3, 5, 5, narrow.base)
    stream = Texture(5, 6, 6, 0x2E_0000_0000)
    builder.program([narrow, stream])
    rng = random.Random(41)
    settled_traffic(builder, narrow, stream, rng)

    # Core reset edges after the apply, reset lengths and ring cycles from the reset to the write
    for delay, length, gap in combinations:
        # The 8x8 set sent again and applied with the pipeline idle. The write is moved until a
        # ring edge falls between the apply and the reset and another inside the reset, so that
        # the reset meets an acknowledge that the ring has already sampled.
        builder.drain()
        for shift in range(16):
            trial = copy.deepcopy(builder)
            written = trial.write(narrow.slot, narrow.mode, at=trial.ring_now() + shift)
            apply = trial.apply_edge(trial.core_after_ring(written))
            end = apply + delay + length
            if trial.ring_edge_between(apply, apply + delay) and trial.ring_edge_between(apply + delay, end + 2):
                builder = trial
                break
        else:
            raise ValueError(f"core_reset_apply: no write time fits a reset {delay} edges after the apply")

        # The core reset, then the 32x32 size on the same line base
        builder.core_reset(apply + delay, length)
        builder.write(wide.slot, wide.mode, at=builder.ring_after_core(end) + gap)
        builder.modes[wide.slot] = (wide.log2w, wide.log2h)

        # Pixels are offered from the reset on, so that req_ready takes one at its first rise in
        # every design, and the stream ends 300 ring cycles after that rise in this one.
        stream_window(builder, stream, end, builder.ready_edge(end), 300, rng)
        builder.drain()
        builder.stable_modes_after_poll()

        # Corner (31, 31) of line base + 15 shows the 32x32 size
        builder.claims.setdefault("wide transfers", []).append(len(builder.pixels))
        builder.bilinear(builder.lane(wide, 0, -1, -1), None)
        builder.drain()
        builder.program([narrow])
        settled_traffic(builder, narrow, stream, rng)
    builder.wait(100)
    builder.read_counters()
    return builder.build()


def reset_and_status(builder, edge, texture):
    """A core reset of two cycles, then STATUS read back to back until req_ready rises.

    A pixel is offered from the end of the reset, so that the bench also sees the rise.
    """
    builder.core_reset(edge, 2)
    builder.bilinear(builder.lane(texture, 0, 1, 1), None, earliest=edge + 2)
    ready = builder.ready_edge(edge + 2)
    first = builder.read(STATUS, at=max(builder.ring_next, builder.ring_after_core(edge)))
    while builder.core_after_ring(builder.ring_next + 2) <= ready:
        builder.read(STATUS)
    builder.claims.setdefault("status windows", []).append((first, builder.ring_next - 1))
    builder.cycle = ready + 1


def core_reset_status(core_period_ps):
    builder = Builder("core_reset_status", [(0, 3, 0)], core_period_ps)
    builder.program([ROCK, BRICK])

    # A core reset while the reset mode set crosses after a ring reset
    for offset in (5, 38, 71):
        builder.drain()
        edge = builder.ring_now() + 4
        builder.ring_reset(edge, 2)
        builder.ring_next = edge + 2
        reset_and_status(builder, builder.core_after_ring(edge + 2 + offset), ROCK)
    builder.stable_modes_after_poll()

    # A core reset while the set of an ordinary mode write crosses
    builder.program([ROCK, BRICK])
    for offset in (12, 47, 90):
        builder.drain()
        written = builder.write(DECAL.slot, DECAL.mode, at=builder.ring_now())
        builder.modes[DECAL.slot] = (DECAL.log2w, DECAL.log2h)
        reset_and_status(builder, builder.core_after_ring(written + offset), ROCK)
        builder.stable_modes_after_poll()

    # The written size in use after the last reset
    for u in range(0, 16, 4):
        builder.bilinear(builder.lane(DECAL, 0, u, u), builder.lane(ROCK, 1, u, 3))
    builder.wait(100)
    builder.read_counters()
    return builder.build()


def core_reset_counters(core_period_ps):
    builder = Builder("core_reset_counters", [(0, 3, 0), (1, 24, 0)], core_period_ps)
    builder.program([ROCK, BRICK])
    rng = random.Random(57)
    warm_region(builder, ROCK, 0, size=32)
    builder.drain()

    # Core reset edges after a snapshot capture, and reset lengths
    for delay, length in ((2, 1), (3, 1), (3, 2), (4, 3)):
        # Warm hits in every cycle. The reset comes just after the core captures a snapshot, once
        # the ring has sampled its acknowledge, and ends before the ring loads the snapshot.
        # HIT_COUNT is read in the first ring cycle after the load.
        start = builder.cycle
        for k in range(600):
            builder.trilinear(ROCK, 0, rng.randrange(31), rng.randrange(31))
        core, ring = builder.crossing_trace(builder.scenario_until(start + 1000))[1:]
        for capture in range(start + 100, start + 550):
            if core[capture][5] or not core[capture + 1][5]:
                continue
            load = next(j for j in range(builder.ring_after_core(capture), len(ring))
                        if ring[j - 1][1] and not ring[j][1])
            if (builder.ring_edge_between(capture, capture + delay) and load - 1 >= builder.ring_next
                    and builder.core_after_ring(load) > capture + delay + length + 2):
                break
        else:
            raise ValueError(f"core_reset_counters: no snapshot leaves room for a reset of {length}")
        builder.core_reset(capture + delay, length)
        builder.read(HIT_COUNT, at=load - 1)
        builder.claims.setdefault("reads after a reset", []).append(load - 1)
        builder.drain()
        builder.read_counters()
    return builder.build()


def ring_reset(core_period_ps):
    builder = Builder("ring_reset", [(0, 3, 0)], core_period_ps)
    builder.program([ROCK, BRICK])
    rng = random.Random(9)

    for k in range(150):
        builder.trilinear(ROCK, 0, rng.randrange(60), rng.randrange(60), earliest=builder.cycle + 2 * k)
    traffic_start = builder.ring_after_core(builder.cycle)

    # Reset in the middle of a write frame, then a read in the first ring cycle whose word is
    # taken after the reset and a write right behind it
    cut = builder.write(BRICK.slot, 0x55, at=traffic_start + 4)
    builder.ring_reset(cut + 1, 2)
    builder.read(CONTROL, at=cut + 1 + 2 + 1)
    builder.write(CONTROL, 1)
    builder.read(BRICK.slot)

    # Header lost in the reset and its data word arriving after it, shaped like a write header
    edge = builder.ring_next + 6
    builder.ring_reset(edge, 1)
    builder.word(1, header(WRITE, CONTROL), at=edge + 1)
    builder.word(0, header(WRITE, 0x05))
    builder.write(0x05, 0x21)
    builder.read(0x05)
    builder.read(CONTROL)

    # Resets while a mode transfer and an invalidate are in flight to the core
    written = builder.write(ROCK.slot, 0x99, at=builder.ring_next + 3)
    builder.ring_reset(written + 3, 1)
    written = builder.write(INVALIDATE, 1, at=written + 3 + 4)
    builder.ring_reset(written + 4, 2)

    # A second invalidate written while the first is in flight, cut by a reset before it starts
    builder.write(INVALIDATE, 1, at=written + 4 + 2 + 2)
    written = builder.write(INVALIDATE, 1)
    builder.ring_reset(written + 3, 1)
    builder.read(STATUS, at=written + 3 + 1 + 2)
    builder.read(STATUS)
    builder.cycle = max(builder.cycle, builder.core_after_ring(builder.ring_next + 4))

    # With the core idle, a second invalidate waits while the first one's acknowledge returns,
    # and a reset lands at each step of that return. The waiting one must be lost.
    builder.drain()
    for offset in range(3, 11):
        first = builder.write(INVALIDATE, 1, at=max(builder.ring_next, builder.ring_after_core(builder.cycle)))
        builder.write(INVALIDATE, 1)
        builder.ring_reset(first + offset, 1)
        builder.ring_next = max(builder.ring_next, first + offset + 3)
        builder.poll_status(mask=1)

    # Modes came back as the reset values, so program them again and go on
    builder.program([ROCK, BRICK])
    for k in range(100):
        builder.trilinear(ROCK, 0, rng.randrange(60), rng.randrange(60))
    builder.bilinear(builder.lane(BRICK, 0, 1, 1), builder.lane(ROCK, 1, 2, 2))
    builder.wait(60)
    builder.read_counters()
    return builder.build()


def ring(core_period_ps):
    builder = Builder("ring", [(0, 3, 0), (1, 2, 0)], core_period_ps)
    builder.program([ROCK, BRICK])

    # Every mode register written and read back, then restored
    for slot in range(16):
        builder.write(slot, 0xFF if slot % 2 else (slot << 4) | (15 - slot))
        builder.read(slot)
    # Reads three ring cycles apart see each register on both ring clock parities.
    for slot in range(16):
        builder.read(slot, at=builder.ring_next + 1)
        builder.read(slot, at=builder.ring_next + 1)
    for slot in range(16):
        builder.write(slot, {ROCK.slot: ROCK.mode, BRICK.slot: BRICK.mode}.get(slot, 0))
    builder.stable_modes_after_poll()

    # Other registers, unused addresses and the read-only ones
    builder.read(CONTROL)
    builder.write(STATUS, 0xFFFFFFFF)
    builder.read(INVALIDATE)
    for address in (0x17, 0x3F, 0x80, 0xFF):
        builder.write(address, 0x12345678)
        builder.read(address)

    # Frames for other nodes: hop counts decremented, replies forwarded as they are
    for hop in (1, 2, 255):
        builder.frame(WRITE, 0x01, 0xCAFE0000 | hop, hop=hop)
        builder.frame(READ, STATUS, 0xBEEF0000 | hop, hop=hop)
    for kind in (REPLY, REPLY_OTHER):
        for hop in (0, 3):
            builder.frame(kind, 0x13, 0x0BAD0000 | hop, hop=hop)
    builder.word(0, 0xDEADBEEF)
    builder.word(1, header(READ, CONTROL))
    builder.write(CONTROL, 1)
    builder.word(1, header(WRITE, 0x03))
    builder.write(CONTROL, 1)
    builder.read(0x03)
    builder.word(1, header(WRITE, 0x02))
    builder.word(0, 0x44, at=builder.ring_next + 1)
    builder.read(0x02)

    # Counters after traffic and after an idle gap
    builder.cycle = builder.core_after_ring(builder.ring_next)
    for u in range(0, 32, 3):
        builder.trilinear(ROCK, 0, u, u)
        builder.bilinear(builder.lane(BRICK, 0, u, 1), builder.lane(BRICK, 0, u + 9, 1))
    builder.read_counters(drain=False)
    builder.wait(200)
    builder.drain()
    builder.clear_at_snapshot_start(HIT_COUNT)
    builder.clear_at_snapshot_start(MISS_COUNT)
    builder.cycle = builder.core_after_ring(builder.ring_next + 20)
    builder.read_counters()
    builder.read_counters(clear=True)
    builder.read_counters()

    # Counting disabled, then enabled again
    builder.write(CONTROL, 0)
    builder.cycle = builder.core_after_ring(builder.ring_next + 4)
    for u in range(0, 32, 4):
        builder.trilinear(ROCK, 0, u, u + 1)
    builder.wait(120)
    builder.read_counters()
    builder.write(CONTROL, 1)
    builder.read(CONTROL)
    builder.cycle = builder.core_after_ring(builder.ring_next + 4)
    for u in range(0, 32, 4):
        builder.trilinear(ROCK, 0, u + 1, u)
    builder.wait(150)
    builder.read_counters()
    return builder.build()


def invalidate(core_period_ps):
    builder = Builder("invalidate", [(0, 3, 0), (0, 6, 1)], core_period_ps)
    resized = Texture(2, 6, 6, 0x04_0000_0000)
    builder.program([ROCK, BRICK, resized])
    rng = random.Random(3)

    # Warm lines, then an invalidate in mid-traffic with STATUS polled
    for k in range(60):
        builder.trilinear(BRICK, 0, rng.randrange(24), rng.randrange(24), earliest=builder.cycle + k)
    builder.bilinear(builder.lane(resized, 0, 0, 8), None, earliest=builder.cycle + 60)
    builder.write(INVALIDATE, 1, at=builder.ring_after_core(builder.cycle + 30))
    for k in range(4):
        builder.read(STATUS)
    builder.wait(200)
    for k in range(30):
        builder.trilinear(BRICK, 0, rng.randrange(24), rng.randrange(24))

    # A mode update in mid-traffic: (0, 8) of slot 2 moves from line base + 8 to base + 16
    builder.drain()
    grown = Texture(2, 7, 7, resized.base)
    traffic = builder.cycle
    for k in range(40):
        builder.bilinear(builder.lane(resized, 0, 0, 8), builder.lane(ROCK, 1, k, 3), earliest=traffic + 2 * k)
    builder.ring_next = max(builder.ring_next, builder.ring_after_core(traffic + 20))
    builder.write(grown.slot, grown.mode)
    builder.modes[grown.slot] = (grown.log2w, grown.log2h)
    builder.cycle = traffic + 80
    builder.stable_modes_after_poll()
    for k in range(10):
        builder.bilinear(builder.lane(grown, 0, 0, 8), builder.lane(grown, 0, 64, 65))

    # Line base of slot 1 rebound once an invalidate after its last pixel has completed
    builder.drain()
    builder.invalidate()
    moved = Texture(1, 6, 6, 0xA5_4010_0000)
    builder.modes[moved.slot] = (moved.log2w, moved.log2h)
    for k in range(40):
        builder.trilinear(moved, 0, rng.randrange(24), rng.randrange(24))

    # A second invalidate written at each step of the first one's handshake runs after it,
    # so STATUS[0] stays set through both.
    builder.drain()
    for offset in (1, 2, 3, 5, 7):
        first = builder.write(INVALIDATE, 1, at=max(builder.ring_next, builder.ring_after_core(builder.cycle)))
        builder.write(INVALIDATE, 1, at=first + 2 + offset)
        for k in range(8):
            builder.read(STATUS)
        builder.poll_status(mask=1)
    builder.wait(100)
    builder.read_counters()
    return builder.build()


def mip(core_period_ps):
    builder = Builder("mip", [(0, 3, 0)], core_period_ps)
    chain = Texture(0, 8, 8, 0x26_0000_0000)
    # Level 0 ends just below a 2^19-line boundary, so levels 0 and 1 fall in one half.
    across = Texture(1, 8, 8, 0x2A001 * BLOCK_LINES - 0x400)
    builder.program([chain, across])

    # Full chain at an aligned base, each level pair cold and then three times warm
    for level in range(8):
        width, height = chain.size(level)
        points = [(u, v) for v in range(0, min(height, 16), 4) for u in range(0, min(width, 16), 4)]
        for u, v in points:
            builder.trilinear(chain, level, u, v)
        for u, v in points * 3:
            builder.trilinear(chain, level, u + 1, v + 1, peak=True)
    builder.wait(120)
    builder.read_counters(clear=True)

    # The chain placed across the boundary: every pixel replays, texels still right
    builder.cycle = builder.core_after_ring(builder.ring_next + 4)
    for u in range(0, 32, 4):
        builder.trilinear(across, 0, u, 2)
        builder.trilinear(across, 0, u + 1, 3)
    builder.wait(150)
    builder.read_counters()
    return builder.build()


def random_traffic(core_period_ps):
    rng = random.Random(12345)
    responder = [(rng.choice([0, 0, 1, 2, 4]), rng.choice([1, 2, 5, 9, 30]), rng.choice([0, 0, 1, 3]))
                 for k in range(7)]
    builder = Builder("random", responder, core_period_ps)
    builder.program(COMMON)

    # Surfaces: a texture, a level and a 24 x 24 texel window, placed on different sets
    surfaces = []
    for k in range(10):
        texture = rng.choice(COMMON)
        level = rng.choice([0, 0, 1, 2, rng.randrange(0, min(texture.log2w + 1, 12))])
        surfaces.append((texture, level, 24 * rng.randrange(16), 24 * rng.randrange(16)))

    for k in range(700):
        texture, level, origin_u, origin_v = rng.choice(surfaces)
        wraps = (rng.randrange(4), rng.randrange(4))
        if rng.random() < 0.1:
            u = rng.randrange(-32768, 32768)
            v = rng.randrange(-32768, 32768)
        else:
            u = origin_u + rng.randrange(24)
            v = origin_v + rng.randrange(24)
        kind = rng.random()
        if kind < 0.45:
            builder.trilinear(texture, level, u, v, *wraps)
        elif kind < 0.9:
            other, other_level, other_u, other_v = rng.choice(surfaces)
            builder.bilinear(builder.lane(texture, level, u, v, *wraps),
                             builder.lane(other, other_level, other_u + rng.randrange(24), other_v + rng.randrange(24),
                                          *wraps))
        elif kind < 0.97:
            single = builder.lane(texture, level, u, v, *wraps)
            if rng.random() < 0.5:
                builder.bilinear(single, None)
            else:
                builder.bilinear(None, single)
        else:
            builder.bilinear(None, None)
        if rng.random() < 0.03:
            builder.wait(rng.randrange(1, 50))

    # The fields of an invalid lane are ignored, so fill some with noise.
    for pixel in builder.pixels:
        for lane in range(2):
            if not pixel["lane_valid"] >> lane & 1 and rng.random() < 0.5:
                pixel["lanes"][lane] = dict(u=rng.randrange(1 << 16), v=rng.randrange(1 << 16), level=rng.randrange(16),
                                            slot=rng.randrange(16), wrap_u=rng.randrange(4), wrap_v=rng.randrange(4),
                                            line_base=rng.randrange(1 << 40), sideband=rng.randrange(1 << 16))
    builder.wait(100)
    builder.read_counters()
    return builder.build()


# CLAMPED LEVELS
# Both level-requests of a trilinear pixel clamped at the coarsest level. The second lane's
# coordinates are moved by a whole period of the wrap, or further past a clamped edge, so
# that the pair differs as sent and is identical only after the wrap.

def wrapped_alike(rng, t, size, mode):
    if size == 1:
        return rng.randrange(-40, 40)
    if mode == REPEAT:
        return t + size * rng.randrange(-2, 3)
    if mode == MIRROR:
        return t + 2 * size * rng.randrange(-2, 3)
    if t >= size - 1:
        return t + rng.randrange(20)
    if t <= -1:
        return t - rng.randrange(20)
    return t


def clamped_pair(builder, rng, texture, level):
    width, height = texture.size(level)
    wrap_u = rng.choice([REPEAT, MIRROR, CLAMP, CLAMP_OTHER])
    wrap_v = rng.choice([REPEAT, MIRROR, CLAMP, CLAMP_OTHER])
    u = rng.randrange(-3 * width // 2 - 2, 3 * width // 2 + 2)
    v = rng.randrange(-3 * height // 2 - 2, 3 * height // 2 + 2)
    first = builder.lane(texture, level, u, v, wrap_u, wrap_v)
    second = builder.lane(texture, level, wrapped_alike(rng, u, width, min(wrap_u, CLAMP)),
                          wrapped_alike(rng, v, height, min(wrap_v, CLAMP)), wrap_u, wrap_v)
    builder.add([first, second], trilinear=True)


def start_stream(builder, cycle):
    """Offer a measured stream from the cycle where it starts at 1176 ps (None keeps the builder's own cycle)."""
    if cycle is None:
        return
    if cycle < builder.epochs[-1][1]:
        # The mode set has not crossed by then at this period. A core reset clears modes_loaded,
        # so the ring sends the set again and req_ready stays low until it has arrived.
        builder.core_reset(cycle - 1, 1)
    builder.cycle = cycle


def measured(builder, first, pairs):
    builder.measure = dict(first=first, last=len(builder.pixels) - 1, pairs=pairs)


def clamped_hits(core_period_ps, stream_start=None):
    rng = random.Random(88)
    builder = Builder("clamped_hits", [(0, 3, 0)], core_period_ps)
    builder.program([ROCK, TERRAIN])

    # Clamp levels: 16 x 16 texels (four lines) in half 0, one texel in half 1
    clamps = [(TERRAIN, 8), (ROCK, 8)]
    for texture, level in clamps:
        builder.identical(texture, level, 7, 7)
    builder.drain()

    # The measured stream, every pair offered in the cycle after the previous one is taken
    start_stream(builder, stream_start)
    first = len(builder.pixels)
    for k in range(400):
        texture, level = rng.choice(clamps)
        clamped_pair(builder, rng, texture, level)
    measured(builder, first, 400)
    builder.wait(100)
    builder.read_counters()
    return builder.build()


def clamped_mixed(core_period_ps, stream_start=None):
    rng = random.Random(61)
    builder = Builder("clamped_mixed", [(0, 3, 0), (1, 9, 1), (2, 5, 0), (0, 30, 2)], core_period_ps)
    builder.program(COMMON)

    # Clamp levels of 1 x 1 to 16 x 16 texels that share tag entries, so pairs evict each other
    start_stream(builder, stream_start)
    first = len(builder.pixels)
    pairs = 0
    for k in range(600):
        texture = rng.choice(COMMON)
        coarsest = max(texture.log2w, texture.log2h)
        choice = rng.random()
        if choice < 0.5:
            clamped_pair(builder, rng, texture, coarsest - rng.choice([0, 0, 1, 2, 3]))
            pairs += 1
        elif choice < 0.65:
            builder.trilinear(texture, rng.randrange(coarsest), rng.randrange(64), rng.randrange(64))
        elif choice < 0.85:
            level = rng.randrange(coarsest)
            other = texture if rng.random() < 0.6 else rng.choice(COMMON)
            builder.bilinear(builder.lane(texture, level, rng.randrange(64), rng.randrange(64)),
                             builder.lane(other, level, rng.randrange(64), rng.randrange(64)))
        else:
            single = builder.lane(texture, rng.randrange(coarsest + 1), rng.randrange(64), rng.randrange(64))
            builder.bilinear(*([single, None] if rng.random() < 0.5 else [None, single]))
    measured(builder, first, pairs)
    builder.wait(100)
    builder.read_counters()
    return builder.build()


def identical_pairs(core_period_ps):
    builder = Builder("identical_pairs", [(0, 3, 0)], core_period_ps)
    builder.program([ROCK, BRICK, TERRAIN, COLUMN, BANNER])

    def pair(texture, level, u, v, second_u=None, sidebands=None):
        first = builder.lane(texture, level, u, v)
        second = builder.lane(texture, level, u if second_u is None else second_u, v)
        if sidebands:
            first["sideband"], second["sideband"] = sidebands
        builder.add([first, second], trilinear=True)

    # A level one texel wide with u = 0 and u = 5, then a pair that differs only in
    # sideband, each cold and then warm
    for texture, level, v in ((COLUMN, 12, 0), (COLUMN, 4, 100)):
        for k in range(2):
            pair(texture, level, 0, v, second_u=5)
            builder.drain()
    for k in range(2):
        pair(ROCK, 8, 0, 0, sidebands=(0x0001, 0x0002))
        builder.drain()

    # Four cold lines for one pair, requested once each
    pair(TERRAIN, 8, 7, 7)
    builder.drain()

    # Forty warm pairs back to back
    builder.claims["back to back"] = len(builder.pixels)
    for k in range(40):
        pair(TERRAIN, 8, k % 9, 3)
    builder.drain()

    # Lanes that use different banks of one line. With clamp to edge on levels of 2x1 and
    # 4x1 texels, u = -1 (or u = 3 at the east edge of 4x1) names one texel in both
    # corners, while u = 0 (or 2) names two, and the compare still finds equal words.
    builder.claims["different banks"] = len(builder.pixels)
    for level, (near, far) in ((6, (0, -1)), (5, (0, -1)), (5, (2, 3))):
        for first_u, second_u in ((near, far), (far, near)):
            for count in (1, 1, 4):
                for k in range(count):
                    first = builder.lane(BANNER, level, first_u, 0, CLAMP, CLAMP)
                    builder.add([first, builder.lane(BANNER, level, second_u, 0, CLAMP, CLAMP)], trilinear=True)
                builder.drain()
            builder.invalidate()

    builder.claims["different banks"] = (builder.claims["different banks"], len(builder.pixels))

    # Behind three replaying pixels, then a clean hit
    for u in range(0, 16, 4):
        builder.trilinear(BRICK, 0, u, 4)
    builder.drain()
    for gap in (0, 1, 2):
        for k in range(3):
            builder.bilinear(builder.lane(BRICK, 0, 4 + k, 4), builder.lane(BRICK, 0, 8 - k, 5))
            builder.wait(gap)
        pair(TERRAIN, 8, 3, 3)
        builder.trilinear(BRICK, 0, 6, 4)
        builder.wait(30)

    # Equal bank words on two textures' lines of one tag entry, cold and with either line warm
    for warm in (None, (ROCK, 8), (TERRAIN, 11)):
        if warm is not None:
            pair(*warm, 0, 0)
        builder.add([builder.lane(ROCK, 8, 0, 0), builder.lane(TERRAIN, 11, 0, 0)], trilinear=True)
        builder.drain()

    # Identical lanes of a bilinear transfer replay in both revisions
    first = builder.lane(ROCK, 8, 0, 0)
    builder.add([first, dict(first, sideband=first["sideband"] ^ 0xFFFF)])
    builder.drain()

    # Pairs around an invalidate, which makes the next pairs miss again
    for k in range(20):
        pair(TERRAIN, 8, k % 16, 9)
    builder.invalidate()
    for k in range(6):
        pair(TERRAIN, 8, 2 * k, 9)
    builder.drain()

    # A core reset, with a pair offered in the first cycle after it
    edge = builder.cycle + 10
    builder.core_reset(edge, 1)
    builder.cycle = edge + 1
    pair(TERRAIN, 8, 5, 5)
    pair(TERRAIN, 8, 5, 5)
    builder.wait(100)
    builder.read_counters()
    return builder.build()


SCENARIOS = (smoke, workload, replay_sets, wrap, misses, core_reset, ring_reset, ring, invalidate, mip, random_traffic,
             clamped_hits, clamped_mixed, identical_pairs, core_reset_apply, core_reset_status, core_reset_counters)


def all_scenarios(core_period_ps=CORE_PERIOD_PS):
    built = []
    for make in SCENARIOS:
        scenario = make(core_period_ps)
        measure = scenario["notes"]["measure"]
        # Revision B's bench compares a measured stream with revision A's vectors at 1176 ps,
        # so at any other period the stream starts at the cycle it has there.
        if measure is not None and core_period_ps != CORE_PERIOD_PS:
            reference = make(CORE_PERIOD_PS)["pixels"][measure["first"]]
            scenario = make(core_period_ps, reference["earliest"])
        built.append(scenario)
    return built
