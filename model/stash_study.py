import argparse
import random
import statistics
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import dqm_model as model
from dqm_model import DROP, pack_command, pack_descriptor

DEPTHS = (8, 16, 24, 32)
RAMP_START = 256


# FLOW POPULATION

class Population:
    """Live flows of one slice, one single-cell queue each."""

    def __init__(self, depth, seed):
        self.part = model.Slice(stash_depth=depth)
        self.generator = random.Random(seed)
        self.flows = []
        self.keys = set()

    @property
    def live(self):
        return len(self.flows)

    def arrive(self):
        while True:
            key = self.generator.getrandbits(39)
            if not model.is_reserved(key) and key not in self.keys:
                break
        results, notification = self.part.step(pack_descriptor(key, 0, 0, 64, 1), None)
        if results:
            assert results[0].code == DROP and self.part.free_tags
            return False
        report = model.decode_notification(notification)["enqueue"]
        self.flows.append((key, report["tag"], report["generation"]))
        self.keys.add(key)
        return True

    def release(self):
        position = self.generator.randrange(len(self.flows))
        key, tag, generation = self.flows[position]
        self.flows[position] = self.flows[-1]
        self.flows.pop()
        self.keys.discard(key)
        results, _ = self.part.step(None, pack_command(tag, generation))
        assert results[0].code == model.CELL

    def replace(self):
        # Release and arrival use separate slots, because a tag freed in a
        # slot is not offered to that slot's own enqueue.
        self.release()
        return self.arrive()

    def fill(self, target):
        while self.live < target:
            if not self.arrive():
                return False
        return True


# FILL WITHOUT RELEASE

def fill_first_drop(depth, seed):
    population = Population(depth, seed)
    while population.live < model.NUM_TAGS:
        if not population.arrive():
            return population.live
    return None


# RAMP WITH TURNOVER

def ramp_first_drop(depth, seed, churn):
    population = Population(depth, seed)
    if not population.fill(RAMP_START):
        return population.live
    for _ in range(4 * RAMP_START):
        if not population.replace():
            return population.live

    while population.live < model.NUM_TAGS:
        for _ in range(churn - 1):
            if not population.replace():
                return population.live
        live = population.live
        if not population.arrive():
            return live
    return None


# STEADY TURNOVER AT FULL LOAD

def turnover_drops(depth, seed, arrivals):
    population = Population(depth, seed)
    population.fill(model.NUM_TAGS)
    for _ in range(4 * model.NUM_TAGS):
        if population.live == model.NUM_TAGS:
            population.release()
        population.arrive()

    # At most 511 flows are live at each arrival, so a tag is always free
    dropped = 0
    stash_total = 0
    for _ in range(arrivals):
        if population.live == model.NUM_TAGS:
            population.release()
        if not population.arrive():
            dropped += 1
        stash_total += population.part.stash_used
    return dropped, stash_total / arrivals


# REPORT

def describe(points, runs):
    found = [flows for flows in points if flows is not None]
    if not found:
        return "none", "none", f"0 of {runs}"
    return f"{statistics.mean(found):.1f}", f"{min(found)}", f"{len(found)} of {runs}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fill-runs", type=int, default=40)
    parser.add_argument("--ramp-runs", type=int, default=6)
    parser.add_argument("--churn", type=int, default=256)
    parser.add_argument("--turnover-runs", type=int, default=4)
    parser.add_argument("--arrivals", type=int, default=25000)
    arguments = parser.parse_args()
    started = time.monotonic()

    rows = []
    for depth in DEPTHS:
        fill = [fill_first_drop(depth, seed) for seed in range(arguments.fill_runs)]
        ramp = [ramp_first_drop(depth, 100 + seed, arguments.churn) for seed in range(arguments.ramp_runs)]
        dropped = 0
        stash_use = []
        for seed in range(arguments.turnover_runs):
            lost, occupancy = turnover_drops(depth, 1000 + seed, arguments.arrivals)
            dropped += lost
            stash_use.append(occupancy)
        offered = arguments.turnover_runs * arguments.arrivals
        rows.append((depth, describe(fill, arguments.fill_runs), describe(ramp, arguments.ramp_runs),
                     dropped, 100 * dropped / offered, statistics.mean(stash_use)))

    print(f"seeds 0, random keys, fill runs {arguments.fill_runs}, "
          f"ramp runs {arguments.ramp_runs} with one flow added per {arguments.churn} arrivals, "
          f"turnover runs {arguments.turnover_runs} of {arguments.arrivals} arrivals at 512 flows")
    print()
    header = ("depth", "fill drops", "ramp mean", "ramp min", "ramp drops",
              "512 drops", "512 rate", "stash use")
    print("{:>5}  {:>10}  {:>9}  {:>8}  {:>10}  {:>9}  {:>8}  {:>9}".format(*header))
    for depth, fill, ramp, dropped, rate, occupancy in rows:
        print(f"{depth:5d}  {fill[2]:>10}  {ramp[0]:>9}  {ramp[1]:>8}  {ramp[2]:>10}  "
              f"{dropped:9d}  {rate:7.3f}%  {occupancy:9.1f}")
    print()
    print(f"elapsed {time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    main()
