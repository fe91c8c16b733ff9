#!/usr/bin/env python3
"""A faulty routed top for make handoff-bad: a copy of a routed DEF with the
wiring of one net removed. Usage: cut_net_route.py IN OUT NET"""
import re
import sys

source, target, net = sys.argv[1:4]
text = open(source).read()
pattern = re.compile(rf"(^\s+- {re.escape(net)} \(.*?)\s+\+ ROUTED .*?;", re.M | re.S)
cut, count = pattern.subn(r"\1 ;", text, count=1)
if count != 1:
    sys.exit(f"cut_net_route: no routed net {net} in {source}")
open(target, "w").write(cut)
print(f"cut_net_route: wiring of {net} removed in {target}")
