#!/usr/bin/env python3
"""Searches two-tap FFE settings on the precursor case, for the FFE_TAPS decision."""
import dataclasses, itertools, os, sys
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gen_cases import *
from lane import run_case
from lock import find_lock
case = [c for c in lane_cases() if c.name == "precursor"][0]
words, levels, first, times = input_words(case)
best = None
for pre, main, dfe in itertools.product([-9,-7,-5,-3,0],[20,24,28],[1,3,5,7,9]):
    cfg = dataclasses.replace(case.config, ffe=[pre, main, 0, 0], dfe=dfe, thresh=round(case.config.thresh*main/24))
    trace = run_case(cfg, words, ffe_taps=2)
    r = find_lock(trace, levels, first, times)
    row = (r.errors_after if r.symbols_after > 0 else 10**9, r.lock_word, pre, main, dfe)
    if best is None or row < best: best = row; print(row, flush=True)
print("best", best)
