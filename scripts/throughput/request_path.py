# Cycle model of the request path for the random-address run: bench always
# valid, port input register and two-entry queue with the ingress ready rule,
# head-only round-robin crossbar, slice input register and common read slot.
import random, sys, statistics

def run(cycles, seed, variant="rtl", window=None):
    rng = random.Random(seed)
    N = 4
    input_valid = [0] * N
    input_dest = [0] * N
    fifo = [[] for _ in range(N)]
    ha_ready = [1] * N
    pointer = [0] * N
    held = [0] * N
    ready_q = [1] * N
    write_slot = 0
    last_take = [-9] * N
    phase = [rng.randrange(2) for _ in range(N)] if variant == "free" else [0, 1, 0, 1] if variant == "stagger" else [0] * N
    stats = dict(starts=0, read_slots=0, late=0, hol=0, nohead=0, takes=0, takes_read=0)
    windows = []
    win_starts = 0
    depth = 2 if variant != "deep" else 8
    for n in range(cycles):
        # crossbar over queue heads (or over every entry for the VOQ variant)
        found = [None] * N
        for s in range(N):
            for off in range(N):
                p = (pointer[s] + off) % N
                if variant == "voq":
                    ok = any(d == s for d in fifo[p])
                else:
                    ok = bool(fifo[p]) and fifo[p][0] == s
                if ok:
                    found[s] = p
                    break
        pops = [None] * N
        granted = [False] * N
        for s in range(N):
            p = found[s]
            if p is not None and ready_q[s] and pops[p] is None:
                granted[s] = True
                pops[p] = s
        for p in range(N):
            if not fifo[p]:
                stats["nohead"] += 1
        # slices
        starts = [False] * N
        for s in range(N):
            ws = write_slot ^ phase[s]
            take = granted[s]
            if take:
                stats["takes"] += 1
                if not ws:
                    stats["takes_read"] += 1
            if not ws:
                if held[s]:
                    starts[s] = True
                    stats["starts"] += 1
                    win_starts += 1
                elif found[s] is not None:
                    stats["late"] += 1
                else:
                    stats["hol"] += 1
            if s == 0 and not ws:
                stats["read_slots"] += 1
        # ingress ready rule
        next_ready = [0] * N
        for p in range(N):
            count = len(fifo[p]) + input_valid[p] - (pops[p] is not None) + ha_ready[p]
            next_ready[p] = 1 if count <= depth - 1 else 0
        # edge
        for p in range(N):
            if pops[p] is not None:
                if variant == "voq":
                    fifo[p].remove(pops[p])
                else:
                    fifo[p].pop(0)
            if input_valid[p]:
                fifo[p].append(input_dest[p])
                assert len(fifo[p]) <= depth
            input_valid[p] = ha_ready[p]
            if ha_ready[p]:
                input_dest[p] = rng.randrange(N)
            ha_ready[p] = next_ready[p]
        for s in range(N):
            p = found[s]
            if granted[s]:
                pointer[s] = (p + 1) % N
            elif p is not None:
                pointer[s] = p
            held_next = (held[s] and not starts[s]) or granted[s]
            held[s] = 1 if held_next else 0
            ready_q[s] = 0 if held_next else 1
        write_slot ^= 1
        if window and (n + 1) % window == 0:
            windows.append(win_starts * 1000 / window)
            win_starts = 0
    rate = stats["starts"] * 1000 / cycles
    return rate, stats, windows

if __name__ == "__main__":
    variant = sys.argv[1] if len(sys.argv) > 1 else "rtl"
    cycles = int(sys.argv[2]) if len(sys.argv) > 2 else 400000
    rate, st, windows = run(cycles, 7, variant, window=1200)
    slots = st["read_slots"] * 4
    print(f"{variant}: {rate:.1f} lookups per kcycle over {cycles} cycles")
    print(f"  slice read slots used {st['starts']/slots:.4f}, lost to a late request {st['late']/slots:.4f}, "
          f"lost with no request {st['hol']/slots:.4f}")
    print(f"  takes in the read cycle {st['takes_read']/st['takes']:.4f} of takes, port cycles without a head {st['nohead']/cycles/4:.4f}")
    if windows:
        print(f"  1,200-cycle windows: mean {statistics.mean(windows):.1f}, standard deviation {statistics.pstdev(windows):.1f}, "
              f"min {min(windows):.0f}, max {max(windows):.0f}, n {len(windows)}")
