import argparse
import collections
import random
import statistics

LANES = 8
BANKS = 8
WORDS_MAX = 1024

# ROUND TRIP EDGES
GRANT_TO_WRITE = 6             # egress register to gather queue write

# FIXED TAILS OF A BLOCK, in cycles
FILL = 6                       # last x beat taken to first lane request register
LANE_DRAIN = 12                # last queue retire to lane done
HUB_TAIL = 32                  # last lane done to chk_done at the port


class Lane:
    def __init__(self, banks, gather_depth):
        self.banks = banks
        self.next_word = 0
        self.queue = collections.deque()        # [issue edge, write edge or None]
        self.outstanding = 0
        self.largest_outstanding = 0
        self.latencies = []
        self.last_retire = None


class Crossbar:
    def __init__(self, lane_banks, gather_depth=16):
        if len(lane_banks) != LANES:
            raise ValueError("expected the banks of 8 lanes")
        self.gather_depth = gather_depth
        self.buffer_depth = gather_depth
        self.lanes = [Lane(list(banks), gather_depth) for banks in lane_banks]
        self.buffers = [collections.deque() for _ in range(LANES)]   # (bank, queue entry)
        self.pointers = [0] * BANKS
        self.in_flight = collections.defaultdict(list)              # write edge -> entries
        self.arriving = []
        self.grants = 0
        self.edge = 0

    def arbitrate(self):
        granted = []
        for bank in range(BANKS):
            for offset in range(LANES):
                lane = (self.pointers[bank] + offset) % LANES
                buffer = self.buffers[lane]
                if buffer and buffer[0][0] == bank:
                    granted.append(lane)
                    self.pointers[bank] = (lane + 1) % LANES
                    break
        return granted

    def step(self):
        edge = self.edge

        # queue writes
        written = collections.Counter()
        for lane_index, entry in self.in_flight.pop(edge, []):
            lane = self.lanes[lane_index]
            entry[1] = edge
            lane.outstanding -= 1
            lane.latencies.append(edge - entry[0])
            written[lane_index] += 1
        assert all(count == 1 for count in written.values()), "two responses to one lane"

        # grants over the buffer heads of the previous edge
        for lane_index in self.arbitrate():
            _, entry = self.buffers[lane_index].popleft()
            self.in_flight[edge + GRANT_TO_WRITE].append((lane_index, entry))
            self.grants += 1

        # arrivals at the ingress buffers
        for lane_index, bank, entry in self.arriving:
            self.buffers[lane_index].append((bank, entry))
            assert len(self.buffers[lane_index]) <= self.buffer_depth, "ingress buffer overflow"
        self.arriving = []

        # streamer issue, then in-order retire
        for lane_index, lane in enumerate(self.lanes):
            if lane.next_word < len(lane.banks) and len(lane.queue) < self.gather_depth:
                entry = [edge, None]
                lane.queue.append(entry)
                lane.outstanding += 1
                self.arriving.append((lane_index, lane.banks[lane.next_word], entry))
                lane.next_word += 1
            lane.largest_outstanding = max(lane.largest_outstanding, lane.outstanding)

            if lane.queue and lane.queue[0][1] is not None and lane.queue[0][1] < edge:
                lane.queue.popleft()
                lane.last_retire = edge

        self.edge += 1

    def busy(self):
        return (self.arriving or self.in_flight or any(self.buffers)
                or any(lane.queue or lane.next_word < len(lane.banks) for lane in self.lanes))

    def run(self, edge_limit=100000):
        while self.busy():
            if self.edge >= edge_limit:
                raise RuntimeError("gather path did not drain")
            self.step()
        return self


# SUMMARY FIGURES
def stream_cycles(crossbar):
    """Edges from the first request register to the last retire of any lane."""
    retires = [lane.last_retire for lane in crossbar.lanes if lane.last_retire is not None]
    return max(retires) if retires else 0


def block_cycles(crossbar):
    return FILL + stream_cycles(crossbar) + LANE_DRAIN + HUB_TAIL


def largest_latency(crossbar):
    return max(max(lane.latencies, default=0) for lane in crossbar.lanes)


def largest_outstanding(crossbar):
    return max(lane.largest_outstanding for lane in crossbar.lanes)


# PATTERNS
def uniform_banks(seed, words=WORDS_MAX):
    generator = random.Random(seed)
    return [[generator.randrange(2048) % BANKS for _ in range(words)] for _ in range(LANES)]


def directed_banks(words):
    return [[(lane + word) % BANKS for word in range(words)] for lane in range(LANES)]


def one_bank(words, bank=0):
    return [[bank] * words for _ in range(LANES)]


def workload_figures(gather_depth, seeds=range(1, 21)):
    figures = []
    for seed in seeds:
        crossbar = Crossbar(uniform_banks(seed), gather_depth).run()
        figures.append((block_cycles(crossbar), stream_cycles(crossbar),
                        largest_latency(crossbar), largest_outstanding(crossbar)))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Gather path figures of full, directed and one-bank blocks.")
    parser.add_argument("--seeds", type=int, default=20)
    arguments = parser.parse_args()
    seeds = range(1, arguments.seeds + 1)

    print("depth  block mean  min   max   stream mean  nonzeros/cycle  latency max  outstanding max")
    for depth in (12, 16):
        figures = workload_figures(depth, seeds)
        blocks = [figure[0] for figure in figures]
        streams = [figure[1] for figure in figures]
        rate = LANES * WORDS_MAX / statistics.mean(streams)
        print(f"{depth:5}  {statistics.mean(blocks):10.1f}  {min(blocks):4}  {max(blocks):4}"
              f"  {statistics.mean(streams):11.1f}  {rate:14.2f}"
              f"  {max(f[2] for f in figures):11}  {max(f[3] for f in figures):15}")

    for depth in (12, 16):
        directed = Crossbar(directed_banks(128), depth).run()
        single = Crossbar(one_bank(256), depth).run()
        print(f"depth {depth}: directed round trip {largest_latency(directed)},"
              f" outstanding {largest_outstanding(directed)};"
              f" one bank outstanding {largest_outstanding(single)},"
              f" latency {largest_latency(single)}, stream {stream_cycles(single)}")


if __name__ == "__main__":
    main()
