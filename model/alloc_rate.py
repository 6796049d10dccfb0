#!/usr/bin/env python3
# queues and engines never hold a task back here: only allocation is modelled

import argparse
import random

PORTS = 8
SLICES = 8


class Traffic:
    def __init__(self, kind, rng):
        self.kind = kind
        self.rng = rng
        self.decks = [[] for _ in range(PORTS)]

    def next_slice(self, port):
        if self.kind == "random":
            return self.rng.randrange(SLICES)

        # each group of eight tasks covers the eight slices once
        if not self.decks[port]:
            self.decks[port] = list(range(SLICES))
            self.rng.shuffle(self.decks[port])
        return self.decks[port].pop()


def run(buffer_depth, fifo_depth, urgent_margin, traffic_kind, updates_per_kcycle, cycles, seed):
    rng = random.Random(seed)
    traffic = Traffic(traffic_kind, rng)
    credits_full = fifo_depth + 1

    buffers = [[] for _ in range(PORTS)]
    credits = [credits_full] * SLICES
    fifo = [0] * SLICES
    arrivals = []
    returns = []
    update_slot = [0] * SLICES
    grant_pointer = [0] * SLICES
    accept_pointer = [0] * PORTS
    warm_up = cycles // 5
    looked_up = 0

    for cycle in range(cycles):
        # crossbar output to slice input: two edges after the match
        for _, slice_index in [a for a in arrivals if a[0] == cycle]:
            fifo[slice_index] += 1
        arrivals = [a for a in arrivals if a[0] > cycle]

        for _, slice_index in [r for r in returns if r[0] == cycle]:
            credits[slice_index] += 1
        returns = [r for r in returns if r[0] > cycle]

        # directory slots
        for slice_index in range(SLICES):
            if update_slot[slice_index]:
                update_slot[slice_index] -= 1
                continue
            if rng.random() < updates_per_kcycle / 1000.0 / SLICES:
                update_slot[slice_index] = 1
                continue
            if fifo[slice_index]:
                fifo[slice_index] -= 1
                if cycle >= warm_up:
                    looked_up += 1
                # credit register, then the allocator's counter
                returns.append((cycle + 3, slice_index))

        # one-pass match
        urgent = [c >= credits_full - urgent_margin for c in credits]
        grants = {}
        for slice_index in range(SLICES):
            if credits[slice_index] == 0:
                continue
            requests = [p for p in range(PORTS) if slice_index in buffers[p]]
            if not requests:
                continue
            requests.sort(key=lambda p: (p - grant_pointer[slice_index]) % PORTS)
            grants.setdefault(requests[0], []).append(slice_index)

        for port, granted in grants.items():
            granted.sort(key=lambda s: (not urgent[s], (s - accept_pointer[port]) % SLICES))
            slice_index = granted[0]
            grant_pointer[slice_index] = (port + 1) % PORTS
            accept_pointer[port] = (slice_index + 1) % SLICES
            buffers[port].remove(slice_index)
            credits[slice_index] -= 1
            arrivals.append((cycle + 2, slice_index))

        for port in range(PORTS):
            if len(buffers[port]) < buffer_depth:
                buffers[port].append(traffic.next_slice(port))

    return looked_up * 1000.0 / (cycles - warm_up)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--buffer-depth", type=int, default=12)
    parser.add_argument("--fifo-depth", type=int, default=8)
    parser.add_argument("--urgent-margin", type=int, default=3,
                        help="0 gives plain round-robin accept")
    parser.add_argument("--traffic", choices=["even", "random"], default="even")
    parser.add_argument("--updates-per-kcycle", type=float, default=64.0)
    parser.add_argument("--cycles", type=int, default=15000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rate = run(args.buffer_depth, args.fifo_depth, args.urgent_margin, args.traffic,
               args.updates_per_kcycle, args.cycles, args.seed)
    slots = rate + 2 * args.updates_per_kcycle
    print(f"tasks_per_kcycle {rate:.1f} slots_per_kcycle {slots:.1f}")


if __name__ == "__main__":
    main()
