"""Lock point and error count from decisions against the transmitted symbols."""

from dataclasses import dataclass

import numpy as np

CLEAN_WORDS = 512


@dataclass
class LockResult:
    lock_word: int
    locked_from: int
    symbols_after: int
    errors_after: int
    offset: int
    word_of_symbol: np.ndarray
    errors: np.ndarray


def find_lock(trace, levels, first, sample_times, search=48, block=256):
    """Decided symbol i is taken as transmitted symbol i + offset after lock.

    The offset is the one that fits the last block of decisions best. The
    loop is locked from the first block after which every block fits that
    offset best, so no symbol is slipped later. The lock point is the first
    word from there on that is followed by CLEAN_WORDS error-free words, or
    the start of that stretch when there is no such word. A stretch shorter
    than CLEAN_WORDS is no lock, and the lock point is then the end of the run.
    """
    decided = []
    word_of_symbol = []
    for w, word in enumerate(trace):
        decided.extend(word.levels)
        word_of_symbol.extend([w] * len(word.levels))
    decided = np.array(decided, dtype=int)
    word_of_symbol = np.array(word_of_symbol, dtype=int)
    n_words = len(trace)
    padded = np.concatenate([levels, np.full(len(decided) + 2 * search, -1)])

    def best_offset(symbols, guess):
        scores = []
        for offset in range(guess - search, guess + search + 1):
            index = symbols + offset
            sent = np.where(index < 0, -1, padded[np.maximum(index, 0)])
            scores.append((int(np.count_nonzero(decided[symbols] != sent)), offset))
        return min(scores)[1]

    def guess_for(symbols):
        middle = symbols[len(symbols) // 2]
        sample = min(8 * int(word_of_symbol[middle]), len(sample_times) - 1)
        return int(round(sample_times[sample])) - first - int(middle)

    starts = list(range(0, n_words, block))
    fits = []
    for start in starts:
        symbols = np.nonzero((word_of_symbol >= start) & (word_of_symbol < start + block))[0]
        fits.append(best_offset(symbols, guess_for(symbols)) if len(symbols) else None)
    offset = fits[-1]
    locked_from = n_words
    for start, fit in zip(reversed(starts), reversed(fits)):
        if fit != offset:
            break
        locked_from = start

    if n_words - locked_from < CLEAN_WORDS:
        locked_from = n_words

    index = np.arange(len(decided)) + offset
    errors = (index < 0) | (decided != padded[np.maximum(index, 0)])
    bad_words = np.zeros(n_words, dtype=int)
    np.add.at(bad_words, word_of_symbol[errors], 1)
    lock_word = locked_from
    clean_run = 0
    for w in range(n_words - 1, locked_from - 1, -1):
        clean_run = 0 if bad_words[w] else clean_run + 1
        if clean_run >= CLEAN_WORDS:
            lock_word = w
    after = word_of_symbol >= lock_word
    return LockResult(lock_word, locked_from, int(np.count_nonzero(after)), int(np.count_nonzero(errors & after)),
                      offset, word_of_symbol, errors)
