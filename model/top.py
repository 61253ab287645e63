"""Top-level pieces of alkaid_cdr outside the tiles: packer and capture words."""

QUEUE_LIMIT = 7


class Packer:
    def __init__(self):
        self.queue = []

    def step(self, count, data):
        """One cycle: append the tile's symbols, return the PCS word or None."""
        if count not in (0, 7, 8):
            raise ValueError(f"tile count {count} is not 0, 7 or 8")
        self.queue.extend((data >> (2 * k)) & 3 for k in range(count))
        if len(self.queue) < 8:
            return None
        word = sum(symbol << (2 * k) for k, symbol in enumerate(self.queue[:8]))
        del self.queue[:8]
        if len(self.queue) > QUEUE_LIMIT:
            raise AssertionError(f"packer queue holds {len(self.queue)} symbols")
        return word


def pack(outputs):
    """PCS words for a list of (count, data) tile outputs, from an empty queue."""
    packer = Packer()
    words = []
    for count, data in outputs:
        word = packer.step(count, data)
        if word is not None:
            words.append(word)
    return words


def raw_capture_word(adc_word):
    return adc_word & (2**48 - 1)


def decision_capture_word(count, data):
    return (count & 15) << 16 | (data & 0xFFFF)
