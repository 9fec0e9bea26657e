#!/usr/bin/env python3
"""Full-rate sweep of one input behind the others, on the allocator bench.

allocator_sweep.py --sim COMMAND --trials N --lag LO HI [--mode late|pause|two] [--seed S]

Each trial is a random permutation workload (random permutations, or a
repeating random list of 2 to 64), with none, one or two inputs idle and
credits back 1 to 4 cycles after the cell. One sending input starts LO to HI
cycles late, or pauses that long once (mode two: two inputs pause). A trial
passes when every output starts a cell in each cell time of the window from
cycle 3,000 to 9,000. The script exits 1 if any trial falls short, and 2 if a
trial gives no result line.
"""

import argparse
import random
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor


def scenario(rng, mode, low, high):
    args = ["+seed=%d" % rng.randrange(1, 1 << 30), "+jitter=16",
            "+pattern=%d" % rng.choice([1, 1, 2]), "+list=%d" % rng.randrange(2, 65),
            "+spread=%d" % rng.choice([1, 4])]
    idle = rng.sample(range(16), rng.choice([0, 1, 2]))
    args.append("+idle_mask=%x" % sum(1 << i for i in idle))
    busy = [i for i in range(16) if i not in idle]
    if mode == "late":
        args += ["+late_input=%d" % rng.choice(busy), "+late=%d" % rng.randrange(low, high + 1)]
    elif mode == "pause":
        args += ["+pause_input=%d" % rng.choice(busy), "+pause_from=%d" % rng.randrange(300, 1500),
                 "+pause_len=%d" % rng.randrange(low, high + 1)]
    else:
        for tag in ("", "2"):
            args += ["+pause%s_input=%d" % (tag, rng.choice(busy)),
                     "+pause%s_from=%d" % (tag, rng.randrange(300, 1500)),
                     "+pause%s_len=%d" % (tag, rng.randrange(low, high + 1))]
    return args


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--trials", type=int, required=True)
    parser.add_argument("--lag", type=int, nargs=2, required=True)
    parser.add_argument("--mode", choices=["late", "pause", "two"], default="late")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    rng = random.Random(options.seed)
    trials = [scenario(rng, options.mode, *options.lag) for _ in range(options.trials)]

    def run(args):
        result = subprocess.run(shlex.split(options.sim) + args, capture_output=True, text=True)
        match = re.search(r"^RESULT output starts (\d+) of (\d+)", result.stdout, re.MULTILINE)
        return args, match

    short = 0
    unread = 0
    with ThreadPoolExecutor(options.threads) as pool:
        for args, match in pool.map(run, trials):
            if match is None:
                unread += 1
                print("NO RESULT", " ".join(args))
            elif match.group(1) != match.group(2):
                short += 1
                print("SHORT %s of %s:" % (match.group(1), match.group(2)), " ".join(args))
    print("%s, lag %d to %d cycles: %d of %d trials short, %d without a result"
          % (options.mode, options.lag[0], options.lag[1], short, options.trials, unread))
    if unread:
        sys.exit(2)
    sys.exit(1 if short else 0)


if __name__ == "__main__":
    main()
