#!/usr/bin/env python3
"""Worst-case occupancy of a shard's insertion FIFO under the admission rule of the late ECO.

Every reachable state of a cycle model of one shard is searched: the doorbell register and its
registered db_ready, the read, operand and math stages of the RMW pipeline, the FIFO with its one
promotion key, and the heap's steps. The picks, the slot order, the doorbells, the heap's room and
the outcome of every RMW are left free, so the model holds more behaviour than the design.
"""
import argparse
import sys
from collections import deque
from itertools import product

# read-stage contents
EMPTY, GRANT, DOORBELL, SCRUB, OWED = range(5)
# operand and math contents
NO_KEY, KEY, PROMOTION = range(3)

DEPTH = 8
RESERVED_DEPTH = 12


def step(state, choice, heap_entries, promotion_limit, margin):
    (queue, promotion_at, read, operand, math, doorbells, ready, heap_size, inserting, head_valid,
     picked) = state
    (doorbell_valid, slot, read_result, promotes, pick_next, head_held) = choice

    promotion_waiting = promotion_at is not None
    promotion = math == PROMOTION and promotes and not (promotion_waiting or queue >= promotion_limit)
    key_written = math == KEY or promotion
    stepping = picked or inserting
    taken = stepping and queue > 0

    # slot of the next RMW: a pick's grant goes first
    taken_doorbell = False
    if picked:
        issued = GRANT
    elif slot == "doorbell":
        if doorbells == 0:
            return None
        taken_doorbell = True
        issued = DOORBELL
    elif slot == "scrub":
        issued = SCRUB
    elif slot == "owed":
        issued = OWED
    else:
        issued = EMPTY

    # admission count and the registered db_ready
    accepted = doorbell_valid and ready
    count = (queue + (0 if promotion_waiting else 1) + (math == KEY) + (operand == KEY)
             + (read in (GRANT, DOORBELL, SCRUB)) + doorbells + accepted + 1)
    doorbells_next = doorbells + accepted - taken_doorbell
    if doorbells_next > 2:
        return None
    ready_next = doorbells_next <= 1 and count + margin <= DEPTH

    # heap steps, at least two cycles apart
    if picked:
        size_next = heap_size if queue > 0 else heap_size - 1
    elif inserting:
        size_next = heap_size + 1
    else:
        size_next = heap_size
    if not 0 <= size_next <= heap_entries:
        return None
    inserting_next = (queue > 0 or key_written) and not stepping and heap_size < heap_entries
    head_valid_next = size_next > 0 and not inserting_next and not head_held
    if pick_next and not (head_valid and not picked):
        return None

    # pipeline: only a grant or a doorbell can key, and a scrub can only promote
    if read in (EMPTY, OWED):
        if read_result != NO_KEY:
            return None
        operand_next = NO_KEY
    elif read == SCRUB and read_result == KEY:
        return None
    else:
        operand_next = read_result

    # the FIFO
    queue_next = queue - taken
    promotion_next = promotion_at
    if taken and promotion_next is not None:
        promotion_next = None if promotion_next == 0 else promotion_next - 1
    if key_written:
        if promotion:
            promotion_next = queue_next
        queue_next += 1
    queue_next = min(queue_next, RESERVED_DEPTH)

    state_next = (queue_next, promotion_next, issued, operand_next, operand, doorbells_next,
                  ready_next, size_next, inserting_next, head_valid_next, pick_next)
    return state_next, count


def search(heap_entries, promotion_limit, margin):
    choices = list(product([False, True], ["doorbell", "scrub", "owed", "none"], [NO_KEY, KEY, PROMOTION],
                           [False, True], [False, True], [False, True]))
    start = (0, None, EMPTY, NO_KEY, NO_KEY, 0, False, 0, False, False, False)
    parent = {start: None}
    pending = deque([start])
    most_keys, most_count, worst = 0, 0, start
    while pending:
        state = pending.popleft()
        for choice in choices:
            result = step(state, choice, heap_entries, promotion_limit, margin)
            if result is None:
                continue
            state_next, count = result
            most_count = max(most_count, count)
            if state_next[0] > most_keys:
                most_keys, worst = state_next[0], state_next
            if state_next not in parent:
                parent[state_next] = state
                pending.append(state_next)
    trace = []
    while worst is not None:
        trace.append(worst)
        worst = parent[worst]
    return len(parent), most_keys, most_count, trace[::-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--heap-entries", type=int, default=4, help="heap room of the model")
    parser.add_argument("--promotion-limit", type=int, default=3, help="PROMOTION_QUEUE_LIMIT")
    parser.add_argument("--margin", type=int, default=2, help="entries db_ready keeps beyond the count")
    parser.add_argument("--bound", type=int, default=7, help="most keys the FIFO may hold")
    args = parser.parse_args()

    states, most_keys, most_count, trace = search(args.heap_entries, args.promotion_limit, args.margin)
    print(f"fifo_bound: {states} states, at most {most_keys} keys in the FIFO, admission count at most "
          f"{most_count} (heap room {args.heap_entries}, promotion limit {args.promotion_limit}, "
          f"margin {args.margin})")
    if states < 1000:
        print("fifo_bound: FAIL, the search reached too few states to stand for the shard")
        return 1
    if most_keys > args.bound:
        print(f"fifo_bound: FAIL, {most_keys} keys exceed the bound of {args.bound}; states to the worst case:")
        for state in trace:
            print(f"  fifo {state[0]} promotion at {state[1]} read {state[2]} operand {state[3]} "
                  f"math {state[4]} doorbells {state[5]} ready {int(state[6])}")
        return 1
    print(f"fifo_bound: PASS, within the bound of {args.bound} keys")
    return 0


if __name__ == "__main__":
    sys.exit(main())
