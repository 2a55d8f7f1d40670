#!/usr/bin/env python3
import argparse
import sys

N = 1024
PES = 16
STAGES = 10
BANK_VISIBLE = 4        # a value computed in cycle c is readable from a bank at c + 4


# OPERATION LIST

def pairs(stage):
    return max(1, (1 << stage) // PES // 2)


def chunk_order(stage):
    # output chunk of each position; a stage t consumer starts with the pair its producer wrote last
    if stage == 9:
        order = []
        for position in range(32):
            half = (position >> 1) & 1
            address = 2 * (((position >> 2) + 2) % 8) + (position & 1)
            order.append(16 * half + address)
        return order
    if stage < 5:
        return [0]
    count = pairs(stage)
    rotation = stage - 5
    return [count * (position & 1) + ((position >> 1) + rotation) % count for position in range(2 * count)]


def operations():
    sequence = []

    def node(stage):
        for function in ("f", "g"):
            sequence.append((function, stage))
            if stage > 0:
                node(stage - 1)

    node(STAGES - 1)
    return sequence


def region(stage, chunk):
    count = 1 << (stage - 5)
    bank = "B" if chunk >= count else "A"
    base = {9: 0, 8: 16, 7: 24, 6: 28, 5: 30}[stage]
    return bank, base + chunk % count


# BANK SIMULATION

def simulate(forwarding_registers):
    memory = {}                 # (bank, address) -> (value, write edge)
    forward = {}                # register -> value
    writes = {}                 # edge -> {bank: address}
    reads = {}                  # edge -> {bank: address}
    computed = {}               # value -> cycle
    report = []
    bubbles = 0
    cycle = 0
    channel_reads = []
    latest = {}

    for index, (function, stage) in enumerate(operations()):
        order = chunk_order(stage)
        start = cycle
        for position, chunk in enumerate(order):
            needed = []
            if stage == 9:
                if position % 2 == 0:
                    channel_reads += [cycle - 1, cycle]
            elif stage >= 4:
                producer = stage + 1
                half = 1 << (producer - 5)
                needed = [region(producer, chunk), region(producer, chunk + half)]
            while True:
                sources = []
                for bank, address in needed:
                    value = latest[(bank, address)]
                    register = bank if forwarding_registers == 2 else "shared"
                    if forward.get(register) == value and not (function == "g"):
                        sources.append(("forward", bank, address))
                    elif computed[value] + BANK_VISIBLE <= cycle:
                        sources.append(("bank", bank, address))
                    else:
                        sources = None
                        break
                if sources is not None:
                    break
                bubbles += 1
                cycle += 1
            for source, bank, address in sources:
                if source == "bank":
                    reads.setdefault(cycle - 1, {})[bank] = address
            if stage >= 5:
                bank, address = region(stage, chunk)
                value = (index, chunk)
                computed[value] = cycle
                latest[(bank, address)] = value
                writes.setdefault(cycle + 2, {})[bank] = address
                forward["shared" if forwarding_registers == 1 else bank] = value
            cycle += 1
        report.append((index, function, stage, start, cycle - start, len(order)))

    conflicts = [(edge, bank) for edge, banks in reads.items() for bank, address in banks.items()
                 if writes.get(edge, {}).get(bank) == address]
    return cycle, bubbles, report, conflicts, channel_reads, reads, writes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--forwarding-registers", type=int, choices=[1, 2], default=2)
    parser.add_argument("--list", action="store_true", help="print every operation")
    parser.add_argument("--turnaround", type=int, default=5,
                        help="cycles from a frame's last core word to the next frame's first")
    parser.add_argument("--chan-write-depth", type=int, default=3)
    parser.add_argument("--core-read-depth", type=int, default=2)
    parser.add_argument("--core-foot-edges", type=int, default=5)
    parser.add_argument("--no-receive-delay", action="store_true")
    arguments = parser.parse_args()
    failures = []

    cycles, bubbles, report, conflicts, channel_reads, reads, writes = simulate(arguments.forwarding_registers)
    if arguments.list:
        for index, function, stage, start, length, words in report:
            print(f"{index:5d} {function}{stage} start {start:5d} cycles {length:2d} words {words:2d}")

    # FRAME
    per_stage = {}
    for _, function, stage, _, length, _ in report:
        per_stage[stage] = per_stage.get(stage, 0) + length
    print(f"operations {len(report)}, compute cycles {cycles} (2N + (N/P) log2(N/4P) = 2304)")
    print("cycles by stage " + ", ".join(f"{s}: {per_stage[s]}" for s in sorted(per_stage, reverse=True)))
    print(f"bank bubbles {bubbles} with {arguments.forwarding_registers} forwarding register(s)")
    print(f"bank reads {sum(len(b) for b in reads.values())}, bank writes {sum(len(b) for b in writes.values())}, "
          f"read and write of one address at one edge {len(conflicts)}")
    print(f"channel reads {len(channel_reads)}, first at frame cycle {min(channel_reads)}")
    if bubbles:
        failures.append("R3 bank bubbles")
    if conflicts:
        failures.append("read and write of one address at one edge")
    if cycles != 2304 + bubbles:
        failures.append("compute cycles")

    # PERIOD
    period = cycles + arguments.turnaround
    print(f"frame period sustained {period} = {cycles} + turnaround {arguments.turnaround} (limit 2380)")
    if period > 2380:
        failures.append("R3 period above 2380")

    # R2
    gap = arguments.core_foot_edges + arguments.core_read_depth - arguments.chan_write_depth
    delay = 0 if arguments.no_receive_delay else max(0, 1 - gap)
    print(f"R2: last beat write capture to first read capture {gap + delay} edge(s) "
          f"(foot {arguments.core_foot_edges} + read depth {arguments.core_read_depth} - write depth "
          f"{arguments.chan_write_depth} + receive delay {delay})")
    if gap + delay < 1:
        failures.append("R2 gap")

    for failure in failures:
        print("FAIL " + failure)
    print("schedule " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
