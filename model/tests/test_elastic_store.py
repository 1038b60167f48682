# ==============================================================================
# test_elastic_store.py : elastic store slip rules
# ==============================================================================

from h2r.elastic_store import CENTER, DEPTH, ElasticStore
from h2r.tx_encoder import MODE_DATA, MODE_IDLE

SYMBOL = 224
# Decisions from before a stop that reach the store after the return: the
# decoder's survivor memory and the most that the RTL's receive chain held
STALE = 16 + 9


def test_inactive_reader_holds_store_empty():
    store = ElasticStore()
    for index in range(40):
        store.write(index * SYMBOL, index & 7)
    assert store.fill == 0
    assert store.slip_count == 0


def test_first_request_fills_to_center_then_runs():
    store = ElasticStore()
    answers = []
    for symbol in range(12):
        cycle = symbol * SYMBOL
        answers.append(store.request(cycle + 8))
        store.write(cycle + 100, symbol & 7)
    # fill is answered until eight triplets are stored
    assert [ok for _, ok in answers[:CENTER]] == [0] * CENTER
    assert answers[CENTER:] == [(0, 1), (1, 1), (2, 1), (3, 1)]
    assert store.fill == CENTER
    assert store.slip_count == 0


def test_underflow_slip_and_refill():
    store = ElasticStore()
    for symbol in range(9):
        store.request(symbol * SYMBOL + 8)
        store.write(symbol * SYMBOL + 100, 5)
    assert store.running
    cycle = 9 * SYMBOL
    for index in range(CENTER):
        assert store.request(cycle + index * SYMBOL + 8) == (5, 1)
    assert store.slip_count == 0
    assert store.request(cycle + CENTER * SYMBOL + 8) == (0, 0)
    assert store.slip_count == 1
    assert not store.running
    assert store.slips[-1][1] == "underflow"


def test_overflow_slip_drops_oldest_eight():
    store = ElasticStore()
    written = 0
    store.request(8)
    while not store.running:
        store.write(100 + written, written & 7)
        written += 1
    store.request(SYMBOL + 8)
    cycle = SYMBOL + 50
    while store.fill < DEPTH:
        store.write(cycle, written & 7)
        written += 1
    oldest = store.fifo[CENTER]
    store.write(cycle + 1, written & 7)
    assert store.slip_count == 1
    assert store.slips[-1][1] == "overflow"
    assert store.fill == CENTER + 1
    assert store.fifo[0] == oldest


def test_reader_timeout_empties_without_slip():
    store = ElasticStore()
    for symbol in range(9):
        store.request(symbol * SYMBOL + 8)
        store.write(symbol * SYMBOL + 100, 3)
    last = 8 * SYMBOL + 8
    store.write(last + 448, 3)
    assert store.fill == CENTER + 1
    store.write(last + 449, 3)
    assert store.fill == 0
    assert not store.running
    for index in range(30):
        store.write(last + 500 + index * SYMBOL, 3)
    assert store.fill == 0
    assert store.slip_count == 0


def stop_and_return(store):
    """A running store, 20 symbols in idle mode and a return to data mode.
    The decoder's first STALE triplets after the return carry 5, the later
    ones 2."""
    answers = []
    for symbol in range(12):
        store.request(symbol * SYMBOL + 8)
        store.write(symbol * SYMBOL + 100, 1)
    assert store.running
    store.set_mode(12 * SYMBOL, MODE_IDLE)
    assert store.fill == 0
    for symbol in range(12, 32):
        answers.append(store.request(symbol * SYMBOL + 8))
    store.set_mode(32 * SYMBOL, MODE_DATA)
    for index, symbol in enumerate(range(32, 120)):
        answers.append(store.request(symbol * SYMBOL + 8))
        store.write(symbol * SYMBOL + 100, 5 if index < STALE else 2)
    return answers


def test_return_to_data_mode_hands_out_no_stale_triplet():
    store = ElasticStore()
    answers = stop_and_return(store)
    assert (5, 1) not in answers
    assert answers[-1] == (2, 1)
    assert store.slip_count == 0


def test_store_without_discard_hands_out_stale_triplets():
    answers = stop_and_return(ElasticStore(discard=0))
    assert answers.count((5, 1)) == STALE
