#!/usr/bin/env python3
"""Run a command and write the peak memory of its process tree and of the machine."""
import argparse
import os
import subprocess
import sys
import time


def children_of():
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            parents.setdefault(int(fields[1]), []).append(int(entry))
        except (OSError, IndexError, ValueError):
            continue
    return parents


def resident_kib(pid):
    try:
        with open(f"/proc/{pid}/status") as handle:
            for line in handle:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1])
    except OSError:
        pass
    return 0


def tree_kib(root):
    parents = children_of()
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += resident_kib(pid)
        stack.extend(parents.get(pid, []))
    return total


def machine_used_kib():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            name, value = line.split(":", 1)
            values[name] = int(value.split()[0])
    return values["MemTotal"] - values["MemAvailable"], values["MemTotal"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--interval", type=float, default=5.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        print("peak_memory: no command")
        return 2

    start = time.time()
    process = subprocess.Popen(command)
    tree_peak = 0
    machine_peak = 0
    total = machine_used_kib()[1]
    while process.poll() is None:
        tree_peak = max(tree_peak, tree_kib(process.pid))
        machine_peak = max(machine_peak, machine_used_kib()[0])
        time.sleep(arguments.interval)
    status = process.returncode
    minutes = (time.time() - start) / 60.0
    with open(arguments.out, "w") as handle:
        handle.write(f"command: {' '.join(command)}\n")
        handle.write(f"exit status {status}, {minutes:.1f} min\n")
        handle.write(f"peak resident memory of the process tree: {tree_peak / 1048576.0:.1f} GiB "
                     f"(sampled every {arguments.interval:g} s)\n")
        handle.write(f"peak memory in use on the machine: {machine_peak / 1048576.0:.1f} "
                     f"of {total / 1048576.0:.1f} GiB\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
