#!/usr/bin/env python3
"""Fill the equivalence job template on standard input."""

import argparse
import sys


def quoted(words):
    return ", ".join(f"'{word}'" for word in words.split())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", required=True, help="clock ports, blank-separated")
    parser.add_argument("--libraries", required=True, help="Liberty files, blank-separated")
    parser.add_argument("--threads", default="1")
    options = parser.parse_args()
    text = sys.stdin.read()
    for mark, value in {"@TOP@": options.top, "@CLOCKS@": quoted(options.clocks),
                        "@LIBRARIES@": quoted(options.libraries), "@THREADS@": options.threads}.items():
        text = text.replace(mark, value)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
