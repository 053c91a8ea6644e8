#!/usr/bin/env python3
import argparse
import bisect
import collections
import random
import sys

BANKS = 4
SETS = 128
WAYS = 2
PORTS = 4
UTLB_ENTRIES = 14
CAPACITY = BANKS * SETS * WAYS

SIZE_4K, SIZE_2M, SIZE_1G = 0, 1, 2
INV_ALL, INV_CTX = 0, 1
VPN_MASK = (1 << 36) - 1
SIZE_MASK = {SIZE_4K: VPN_MASK, SIZE_2M: VPN_MASK & ~0x1FF, SIZE_1G: VPN_MASK & ~0x3FFFF}
POLICIES = ("alternate", "lru")


def covers(base, size, vpn):
    return ((base ^ vpn) & SIZE_MASK[size]) == 0


class MainTlb:
    def __init__(self, policy):
        self.policy = policy
        self.blind_evictions = 0
        self.reset()

    def reset(self):
        self.entries = [[[None] * WAYS for _ in range(SETS)] for _ in range(BANKS)]
        self.victim = [0] * BANKS
        self.lru = [[0] * SETS for _ in range(BANKS)]

    @staticmethod
    def index(vpn):
        return vpn & 3, (vpn >> 2) & (SETS - 1)

    # the tag holds VPN[35:9] and the set VPN[8:0], so a 2 MiB entry answers its own 4 KiB index only
    def lookup(self, ctx, vpn):
        bank, set_index = self.index(vpn)
        ways = self.entries[bank][set_index]
        for way in range(WAYS):
            entry = ways[way]
            if entry is None or entry[0] != ctx:
                continue
            entry_vpn, size = entry[1], entry[2]
            if (entry_vpn >> 18) != (vpn >> 18):
                continue
            if size != SIZE_1G and ((entry_vpn >> 9) & 0x1FF) != ((vpn >> 9) & 0x1FF):
                continue
            if self.policy != "alternate":
                self.lru[bank][set_index] = 1 - way
            return entry
        return None

    def choose(self, bank, set_index):
        if self.policy == "alternate":
            way = self.victim[bank]
            self.victim[bank] ^= 1
            return way
        if self.policy == "lru_sweep":
            return self.lru[bank][set_index]
        ways = self.entries[bank][set_index]
        for way in range(WAYS):
            if ways[way] is None:
                return way
        return self.lru[bank][set_index]

    def fill(self, ctx, vpn, size, way=None):
        bank, set_index = self.index(vpn)
        chosen = self.choose(bank, set_index)
        written = chosen if way is None else way
        ways = self.entries[bank][set_index]
        if ways[written] is not None and ways[1 - written] is None:
            self.blind_evictions += 1
        ways[written] = (ctx, vpn, size)
        if self.policy != "alternate":
            self.lru[bank][set_index] = 1 - written
        return chosen

    # lru_sweep keeps no valid bits for the choice: the sweep points the LRU bit at the way it clears
    def invalidate(self, scope, ctx, vpn):
        for bank in range(BANKS):
            for set_index, ways in enumerate(self.entries[bank]):
                cleared = []
                for way in range(WAYS):
                    entry = ways[way]
                    if entry is None:
                        continue
                    if scope == INV_ALL or (entry[0] == ctx and (scope == INV_CTX or covers(entry[1], entry[2], vpn))):
                        ways[way] = None
                        cleared.append(way)
                if cleared and self.policy == "lru_sweep":
                    self.lru[bank][set_index] = cleared[0]


class MicroTlb:
    def __init__(self):
        self.reset()

    def reset(self):
        self.entries = [None] * UTLB_ENTRIES
        self.rotate = 0

    def lookup(self, ctx, vpn):
        for entry in self.entries:
            if entry is not None and entry[0] == ctx and covers(entry[1], entry[2], vpn):
                return True
        return False

    # a fill overwrites every held entry that shares a page with it, under the larger of the two sizes
    def fill(self, ctx, vpn, size):
        replace = []
        for position, entry in enumerate(self.entries):
            if entry is not None and entry[0] == ctx and covers(entry[1], max(size, entry[2]), vpn):
                replace.append(position)
        if not replace:
            if None in self.entries:
                replace = [self.entries.index(None)]
            else:
                replace = [self.rotate]
                self.rotate = (self.rotate + 1) % UTLB_ENTRIES
        for position in replace:
            self.entries[position] = (ctx, vpn, size)
        return replace

    def matching(self, scope, ctx, vpn):
        return [position for position, entry in enumerate(self.entries) if entry is not None
                and (scope == INV_ALL or (entry[0] == ctx and (scope == INV_CTX or covers(entry[1], entry[2], vpn))))]

    def invalidate(self, scope, ctx, vpn):
        for position in self.matching(scope, ctx, vpn):
            self.entries[position] = None


# untimed model: a micro-TLB miss looks up the main TLB at once, a main-TLB miss walks and fills at once
class Model:
    def __init__(self, policy):
        self.main = MainTlb(policy)
        self.micro = [MicroTlb() for _ in range(PORTS)]
        self.requests = 0
        self.misaligned = 0
        self.micro_hits = 0
        self.lookups = 0
        self.misses = 0
        self.walks = 0

    def reset(self):
        self.main.reset()
        for micro in self.micro:
            micro.reset()

    def request(self, port, ctx, va, walk):
        self.requests += 1
        if va & 0x3F:
            self.misaligned += 1
            return
        vpn = va >> 12
        micro = self.micro[port]
        if micro.lookup(ctx, vpn):
            self.micro_hits += 1
            return
        self.lookups += 1
        entry = self.main.lookup(ctx, vpn)
        if entry is not None:
            micro.fill(ctx, vpn, entry[2])
            return
        self.misses += 1
        self.walks += 1
        size = walk(ctx, vpn)
        if size is None:
            return
        self.main.fill(ctx, vpn, size)
        micro.fill(ctx, vpn, size)

    def invalidate(self, scope, ctx, vpn):
        self.main.invalidate(scope, ctx, vpn)
        for micro in self.micro:
            micro.invalidate(scope, ctx, vpn)

    def figures(self):
        return {
            "requests": self.requests,
            "lookups": self.lookups,
            "misses": self.misses,
            "miss_ratio": self.misses / self.lookups if self.lookups else float("nan"),
            "walks_per_1000": 1000.0 * self.walks / self.requests if self.requests else float("nan"),
            "micro_hit_ratio": self.micro_hits / (self.requests - self.misaligned) if self.requests > self.misaligned else float("nan"),
            "blind_evictions": self.main.blind_evictions,
        }


# bench traces, one event a line: its kind, the cycle, then its fields in decimal (d) or hexadecimal (h)
TRACE_FIELDS = {
    "Z": "", "R": "ddh", "U": "dd", "V": "ddhd", "L": "dddh", "O": "ddd", "F": "dddhd",
    "C": "ddh", "S": "ddh", "W": "ddhd", "J": "dhd", "E": "ddd", "P": "h", "A": "h",
}


def read_trace(path):
    events = []
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind not in TRACE_FIELDS or len(fields) != len(TRACE_FIELDS[kind]) + 2:
                raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                values = [int(fields[1])] + [int(field, 16 if base == "h" else 10) for field, base in zip(fields[2:], TRACE_FIELDS[kind])]
            except ValueError:
                raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}'")
            events.append((kind, values))
    if not any(kind == "R" for kind, _ in events):
        raise SystemExit(f"{path}: no requests in the trace")
    return events


def rtl_counts(events):
    count = collections.Counter()
    for kind, values in events:
        if kind == "R":
            count["requests"] += 1
        elif kind == "U":
            count["micro_lookups"] += 1
            count["micro_hits"] += values[2]
        elif kind == "L":
            count["lookups"] += 1
        elif kind == "O":
            count["misses"] += 1 - values[2]
        elif kind == "F":
            count["fills"] += 1
        elif kind == "W":
            count["resumed_walks" if values[1] else "walks"] += 1
        elif kind == "J":
            count["joins"] += 1
        elif kind == "A":
            count["reads"] += 1
        elif kind == "P":
            count["fault_records"] += 1
        elif kind == "E":
            count["bus_errors"] += values[2] == 3
        elif kind == "C":
            count["invalidations"] += 1
    return count


# replays the bank events of the trace through policy (a): each fill must pick the way that the RTL wrote,
# and each lookup must hit or miss as the RTL's compare did
def check_main(events):
    tlb = MainTlb("alternate")
    waiting = [collections.deque() for _ in range(BANKS)]
    result = collections.Counter()
    first_error = None
    for kind, values in events:
        if kind == "Z":
            tlb.reset()
            for queue in waiting:
                queue.clear()
        elif kind == "L":
            cycle, bank, port, ctx, vpn = values
            if bank != (vpn & 3):
                raise SystemExit(f"cycle {cycle}: lookup of VPN {vpn:09x} in bank {bank}")
            waiting[bank].append((cycle, ctx, vpn, tlb.lookup(ctx, vpn) is not None))
        elif kind == "O":
            cycle, bank, hit, _ = values
            if not waiting[bank]:
                raise SystemExit(f"cycle {cycle}: outcome in bank {bank} with no lookup")
            issued, ctx, vpn, predicted = waiting[bank].popleft()
            result["lookups"] += 1
            result["misses"] += 1 - hit
            if predicted != bool(hit):
                result["lookup_mismatches"] += 1
                first_error = first_error or f"cycle {issued}: bank {bank} ctx {ctx} VPN {vpn:09x}: RTL {'hit' if hit else 'miss'}, model {'hit' if predicted else 'miss'}"
        elif kind == "F":
            cycle, bank, way, ctx, vpn, size = values
            chosen = tlb.fill(ctx, vpn, size, way)
            result["fills"] += 1
            result["blind_evictions"] = tlb.blind_evictions
            if chosen != way:
                result["way_mismatches"] += 1
                first_error = first_error or f"cycle {cycle}: bank {bank} fill of VPN {vpn:09x}: RTL way {way}, model way {chosen}"
        elif kind == "S":
            _, scope, ctx, vpn = values
            tlb.invalidate(scope, ctx, vpn)
    return result, first_error


# the same replay at the micro-TLBs. A lookup sees the entries as they were before its edge, and a fill
# on the edge that clears an entry still finds that entry and overwrites it.
def check_micro(events):
    micro = [MicroTlb() for _ in range(PORTS)]
    requests = [collections.deque() for _ in range(PORTS)]
    result = collections.Counter()
    first_error = None
    clears = []
    fills = []
    current = None

    def edge(cycle):
        nonlocal clears
        due = [clear for clear in clears if clear[0] <= cycle]
        clears = [clear for clear in clears if clear[0] > cycle]
        cleared = [set() for _ in range(PORTS)]
        for _, scope, ctx, vpn in due:
            for port in range(PORTS):
                cleared[port].update(micro[port].matching(scope, ctx, vpn))
        for port, ctx, vpn, size in fills:
            cleared[port].difference_update(micro[port].fill(ctx, vpn, size))
        fills.clear()
        for port in range(PORTS):
            for position in cleared[port]:
                micro[port].entries[position] = None

    for kind, values in events:
        if values[0] != current:
            if current is not None:
                edge(current)
                while clears and min(clear[0] for clear in clears) < values[0]:
                    edge(min(clear[0] for clear in clears))
            current = values[0]
        if kind == "Z":
            for tlb in micro:
                tlb.reset()
            for queue in requests:
                queue.clear()
            clears.clear()
            fills.clear()
        elif kind == "R":
            cycle, port, ctx, va = values
            if not va & 0x3F:
                requests[port].append((cycle, ctx, va >> 12))
        elif kind == "U":
            cycle, port, hit = values
            if not requests[port]:
                raise SystemExit(f"cycle {cycle}: micro-TLB lookup on port {port} with no request")
            _, ctx, vpn = requests[port].popleft()
            predicted = micro[port].lookup(ctx, vpn)
            result["lookups"] += 1
            result["hits"] += hit
            if predicted != bool(hit):
                result["mismatches"] += 1
                first_error = first_error or f"cycle {cycle}: port {port} ctx {ctx} VPN {vpn:09x}: RTL {'hit' if hit else 'miss'}, model {'hit' if predicted else 'miss'}"
        elif kind == "V":
            _, port, ctx, vpn, size = values
            fills.append((port, ctx, vpn, size))
        elif kind == "C":
            cycle, scope, ctx, vpn = values
            clears.append((cycle + 1, scope, ctx, vpn))
    return result, first_error


# walk outcomes as the RTL saw them: the fill or fault of each page, by cycle
class BenchWalks:
    def __init__(self, events):
        self.outcomes = collections.defaultdict(list)
        for kind, values in events:
            if kind == "F":
                cycle, _, _, ctx, vpn, size = values
                self.outcomes[(ctx, size, vpn & SIZE_MASK[size])].append((cycle, size))
            elif kind == "P":
                cycle, record = values
                self.outcomes[(record >> 36 & 0xF, SIZE_4K, record & VPN_MASK)].append((cycle, None))
        for timeline in self.outcomes.values():
            timeline.sort(key=lambda item: item[0])
        self.cycle = 0

    # the outcome of the first RTL walk of the page at or after the request, else of the last one before it
    def __call__(self, ctx, vpn):
        timeline = []
        for size in (SIZE_1G, SIZE_2M, SIZE_4K):
            timeline += self.outcomes.get((ctx, size, vpn & SIZE_MASK[size]), [])
        if not timeline:
            return SIZE_4K
        timeline.sort(key=lambda item: item[0])
        position = bisect.bisect_left([cycle for cycle, _ in timeline], self.cycle)
        return timeline[min(position, len(timeline) - 1)][1]


def run_bench(events, policy):
    model = Model(policy)
    walks = BenchWalks(events)
    for kind, values in events:
        if kind == "Z":
            model.reset()
        elif kind == "R":
            cycle, port, ctx, va = values
            walks.cycle = cycle
            model.request(port, ctx, va, walks)
        elif kind == "C":
            _, scope, ctx, vpn = values
            model.invalidate(scope, ctx, vpn)
    return model


# bvh-like node stream
class Scene:
    def __init__(self, ctx, base_page, depth, spread, rng):
        self.ctx = ctx
        self.base_va = base_page << 12
        self.depth = depth
        self.leaves = 1 << depth
        self.spread = spread
        self.position = rng.randrange(self.leaves)

    # a packet's rays aim at leaves inside a window that moves one sixteenth of its width a packet
    def packet(self, rays, rng):
        targets = [(self.position + rng.randrange(self.spread)) % self.leaves for _ in range(rays)]
        self.position = (self.position + max(1, self.spread // 16)) % self.leaves
        return targets

    def path(self, leaf, sibling_percent, rng):
        node = 0
        fetches = [self.base_va]
        for level in range(self.depth):
            bit = (leaf >> (self.depth - 1 - level)) & 1
            child = 2 * node + 1 + bit
            if rng.randrange(100) < sibling_percent:
                fetches.append(self.base_va + 64 * (2 * node + 2 - bit))
            fetches.append(self.base_va + 64 * child)
            node = child
        return fetches


def working_set_pages(depth, spread):
    pages = set()
    for leaf in range(spread):
        node = (1 << depth) - 1 + leaf
        while True:
            pages.add(node >> 6)
            if node == 0:
                break
            node = (node - 1) // 2
    return len(pages)


def bvh_trace(args, spread, swap_every, stagger, seed):
    rng = random.Random(seed)
    scene_pages = ((1 << (args.depth + 1)) * 64 + 0xFFF) >> 12
    next_base = [0x10000000]

    def new_scene(ctx):
        base = next_base[0] + stagger * ctx
        next_base[0] += (scene_pages + 0x3FFFF) & ~0x3FFFF
        return Scene(ctx, base, args.depth, spread, rng)

    scenes = [new_scene(ctx) for ctx in range(1, args.contexts + 1)]
    rays = [collections.deque() for _ in range(PORTS)]
    packets = [collections.deque() for _ in range(PORTS)]
    turn = [0] * PORTS
    swaps = 0
    events = []
    requests = 0
    while requests < args.length:
        # a scene is torn down as software must: its rays are dropped, then its context is invalidated
        if swap_every and requests and requests % swap_every == 0:
            victim = swaps % len(scenes)
            swaps += 1
            ctx = scenes[victim].ctx
            for port_rays in rays:
                kept = [ray for ray in port_rays if ray[0] != ctx]
                port_rays.clear()
                port_rays.extend(kept)
            for port_packets in packets:
                kept = [item for item in port_packets if item[0].ctx != ctx]
                port_packets.clear()
                port_packets.extend(kept)
            events.append(("C", (INV_CTX, ctx, 0)))
            scenes[victim] = new_scene(ctx)
        port = requests % PORTS
        while len(rays[port]) < args.rays_in_flight:
            if not packets[port]:
                scene = scenes[rng.randrange(len(scenes))]
                packets[port].extend((scene, leaf) for leaf in scene.packet(args.packet, rng))
            scene, leaf = packets[port].popleft()
            rays[port].append((scene.ctx, collections.deque(scene.path(leaf, args.sibling_percent, rng))))
        slot = turn[port] % len(rays[port])
        ctx, fetches = rays[port][slot]
        events.append(("R", (port, ctx, fetches.popleft())))
        requests += 1
        if not fetches:
            del rays[port][slot]
        else:
            turn[port] += 1
    return events


def run_bvh(events, policy):
    model = Model(policy)

    def walk(ctx, vpn):
        return SIZE_4K

    for kind, values in events:
        if kind == "R":
            model.request(values[0], values[1], values[2], walk)
        else:
            model.invalidate(*values)
    return model


def reuse_distances(events):
    last_use = {}
    marks = [0] * (len(events) + 2)

    def add(position, delta):
        position += 1
        while position < len(marks):
            marks[position] += delta
            position += position & -position

    def total(position):
        position += 1
        result = 0
        while position > 0:
            result += marks[position]
            position -= position & -position
        return result

    distances = []
    time = 0
    for kind, values in events:
        if kind != "R":
            continue
        page = (values[1], values[2] >> 12)
        if page in last_use:
            previous = last_use[page]
            distances.append(total(time - 1) - total(previous))
            add(previous, -1)
        add(time, 1)
        last_use[page] = time
        time += 1
    distances.sort()
    if not distances:
        return None
    return {quantile: distances[int(quantile * (len(distances) - 1))] for quantile in (0.5, 0.9, 0.99)}, len(last_use)


def row(name, policy, figures):
    return (name, policy, figures["requests"], figures["lookups"], figures["misses"], f"{figures['miss_ratio']:.3f}",
            f"{figures['walks_per_1000']:.1f}", f"{figures['micro_hit_ratio']:.3f}", figures["blind_evictions"])


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return "\n".join("  ".join(str(value).rjust(width) for value, width in zip(row, widths)) for row in rows)


def main():
    parser = argparse.ArgumentParser(description="main-TLB replacement: policy (a) as built against (b) invalid first with an LRU bit a set")
    parser.add_argument("--bench", nargs="*", default=[], metavar="TRACE", help="traces of the bench's random test")
    parser.add_argument("--check-only", action="store_true", help="replay the bench traces against the RTL and stop")
    parser.add_argument("--bvh", action="store_true", help="run the BVH-like streams")
    parser.add_argument("--contexts", type=int, default=4)
    parser.add_argument("--depth", type=int, default=18)
    parser.add_argument("--stagger-pages", type=int, default=37)
    parser.add_argument("--rays-in-flight", type=int, default=8)
    parser.add_argument("--packet", type=int, default=32)
    parser.add_argument("--sibling-percent", type=int, default=30)
    parser.add_argument("--length", type=int, default=400000)
    parser.add_argument("--spreads", type=int, nargs="+", default=[1024, 2048, 4096, 8192, 16384, 32768])
    parser.add_argument("--swap-spreads", type=int, nargs="*", default=[4096, 8192])
    parser.add_argument("--swap-every", type=int, default=50000)
    parser.add_argument("--aligned-spreads", type=int, nargs="*", default=[1024, 8192])
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if not args.bench and not args.bvh:
        parser.error("nothing to run: give --bench TRACE or --bvh")

    failed = False
    rows = [("trace", "policy", "requests", "lookups", "misses", "miss ratio", "walks/1000 req", "micro hit ratio", "blind evictions")]
    same_as_sweep = []

    for path in args.bench:
        events = read_trace(path)
        count = rtl_counts(events)
        main_check, main_error = check_main(events)
        micro_check, micro_error = check_micro(events)
        print(f"{path}")
        print(f"  RTL: {count['requests']} requests, {count['micro_lookups']} micro-TLB lookups ({count['micro_hits']} hits), "
              f"{count['lookups']} main-TLB lookups, {count['misses']} misses, {count['walks']} walks started, "
              f"{count['joins']} joined, {count['resumed_walks']} resumed, {count['fills']} fills, {count['reads']} descriptor reads, "
              f"{count['fault_records']} fault records, {count['bus_errors']} bus errors, {count['invalidations']} invalidations")
        print(f"  main-TLB replay: {main_check['lookups']} lookups, {main_check['lookup_mismatches']} disagree; "
              f"{main_check['fills']} fills, {main_check['way_mismatches']} in another way")
        print(f"  micro-TLB replay: {micro_check['lookups']} lookups, {micro_check['mismatches']} disagree")
        for error in (main_error, micro_error):
            if error:
                print(f"  first difference: {error}")
        if main_check["lookups"] == 0 or main_check["fills"] == 0 or micro_check["lookups"] == 0:
            print("  the trace holds no main-TLB or micro-TLB activity to check")
            failed = True
        if main_check["lookup_mismatches"] or main_check["way_mismatches"] or micro_check["mismatches"]:
            failed = True
        if args.check_only:
            continue
        name = path.rsplit("/", 1)[-1].rsplit(".", 1)[0]
        rows.append((name, "RTL", count["requests"], count["lookups"], count["misses"], f"{count['misses'] / count['lookups']:.3f}",
                     f"{1000.0 * count['walks'] / count['requests']:.1f}", f"{count['micro_hits'] / count['micro_lookups']:.3f}",
                     main_check["blind_evictions"]))
        for policy in POLICIES:
            figures = run_bench(events, policy).figures()
            rows.append(row(name, policy, figures))
        same_as_sweep.append(run_bench(events, "lru_sweep").figures()["misses"] == figures["misses"])

    if args.bvh:
        print(f"BVH streams: {args.contexts} contexts, depth {args.depth}, {args.length} requests, seed {args.seed}")
        cases = [(spread, 0, args.stagger_pages) for spread in args.spreads]
        cases += [(spread, args.swap_every, args.stagger_pages) for spread in args.swap_spreads]
        cases += [(spread, 0, 0) for spread in args.aligned_spreads]
        for spread, swap_every, stagger in cases:
            events = bvh_trace(args, spread, swap_every, stagger, args.seed)
            pages = working_set_pages(args.depth, spread) * args.contexts
            quantiles, touched = reuse_distances(events)
            name = f"bvh w{spread}" + (f" swap{swap_every // 1000}k" if swap_every else "") + ("" if stagger else " aligned")
            print(f"  {name}: working set {pages} pages ({pages / CAPACITY:.2f} of the main TLB), {touched} pages touched, "
                  f"reuse distance in pages median {quantiles[0.5]}, 90% {quantiles[0.9]}, 99% {quantiles[0.99]}")
            for policy in POLICIES:
                figures = run_bvh(events, policy).figures()
                rows.append(row(name, policy, figures))
            same_as_sweep.append(run_bvh(events, "lru_sweep").figures()["misses"] == figures["misses"])

    if len(rows) > 1:
        print()
        print(table(rows))
        print()
        print(f"policy (b) with the sweep pointing the LRU bit at a cleared way, and no valid bits at the fill: "
              f"the same misses as (b) on {sum(same_as_sweep)} of {len(same_as_sweep)} traces")
    if failed:
        print("the model of policy (a) does not follow the RTL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
