#!/usr/bin/env python3
"""Chain lengths of the whole design, as plusargs of the scan shift testbench."""

import argparse
import collections
import sys

PORT_CHAINS = [0, 1]
TOP_CHAINS = [8, 9, 10, 11]
PORTS = 4


def read_chains(path, expected):
    try:
        with open(path) as handle:
            counts = collections.Counter(int(line.split()[0]) for line in handle if line.strip())
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"scan_lengths: FAIL cannot read {path}: {error}")
    if sorted(counts) != expected:
        sys.exit(f"scan_lengths: FAIL {path} lists chains {sorted(counts)}, not {expected}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", required=True, help="chain list of the partition")
    parser.add_argument("--top", required=True, help="chain list of the top")
    parser.add_argument("--longest", action="store_true", help="print only the length of the longest chain")
    args = parser.parse_args()

    # Partition N carries chains 2N and 2N+1 on its own chains 0 and 1
    port = read_chains(args.port, PORT_CHAINS)
    top = read_chains(args.top, TOP_CHAINS)
    lengths = {}
    for number in range(PORTS):
        for index in PORT_CHAINS:
            lengths[2 * number + index] = port[index]
    lengths.update(top)
    if args.longest:
        print(max(lengths.values()))
        return
    print(" ".join(f"+length_{chain}={lengths[chain]}" for chain in sorted(lengths)))


if __name__ == "__main__":
    main()
