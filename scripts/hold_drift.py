#!/usr/bin/env python3
import argparse
import sys


def read(path):
    slacks = {}
    for line in open(path):
        corner, slack, pin = line.split()
        slacks[(corner, pin)] = float(slack)
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Hold slack moved from one timing of a layout to another")
    parser.add_argument("estimate", help="hold_slack.tcl output at the placement estimate")
    parser.add_argument("routed", help="hold_slack.tcl output with the routed parasitics")
    parser.add_argument("--corner", default="fast")
    arguments = parser.parse_args()

    estimate = read(arguments.estimate)
    routed = read(arguments.routed)
    common = [key for key in estimate if key[0] == arguments.corner and key in routed]
    if not common:
        sys.exit("no endpoint is in both files")
    moves = sorted(routed[key] - estimate[key] for key in common)
    count = len(moves)
    print(f"{count} endpoints at the {arguments.corner} corner, routed minus estimate in ps:")
    print(f"  worst {moves[0]:.1f}  1% {moves[count // 100]:.1f}  median {moves[count // 2]:.1f}  best {moves[-1]:.1f}")


if __name__ == "__main__":
    main()
