#!/usr/bin/env python3
import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()

# two neighbours of chain 2 trade places
start = next(index for index, line in enumerate(lines) if line.startswith("chain 2 "))
lines[start + 100], lines[start + 101] = lines[start + 101], lines[start + 100]

# chain 3 claims the wrong clock
start = next(index for index, line in enumerate(lines) if line.startswith("chain 3 "))
lines[start] = lines[start].replace(" rx_clk ", " core_clk ")

open(target, "w").write("\n".join(lines) + "\n")
