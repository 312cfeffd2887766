#!/usr/bin/env python3
"""Largest occupancy of a shard's in-profile queue and excess queue under the admission rules of the RTL.

Every reachable state of a cycle model of one shard is searched: the two queue counts, the heap's size,
the registered insert_go and swap_go, the head's valid bit, the pick of the cycle, and the read, operand
and math stages of the RMW pipeline. The model follows rtl/iba_shard.sv and rtl/iba_rmw.sv as they are
written; it was made by reading them and is not proved equal to them.

An RMW issues in its slot, reads in the next cycle, holds the operand stage in the one after and the math
stage in the third, and its key enters a queue at the edge that ends the math stage, if the room of that
cycle, taken from the registered counts, lets it; otherwise the key is owed or the promotion refused.
insert_go and swap_go are registered a cycle ahead of their step, two steps are two cycles apart at
least, a pick in the swap's cycle drops the swap, and a swap puts the root back at the front of the
excess queue at the edge that ends its cycle. A step takes the in-profile front first.

Per cycle the environment chooses freely:

- the pick of the next cycle, at most every other cycle and only with a valid head;
- the slot of a cycle without a pick: doorbell, scrub, promotion retry (only while a promotion has room),
  owed retry (only while a first key or a promotion has room) or none, the last standing for the software
  and engine slots too;
- the outcome of the RMW at the math stage: no key, a key in profile or excess (a first key after a
  doorbell, an owed key after a scrub, a re-key after a grant), or a promotion;
- whether the in-profile front goes before the root, which a swap needs;
- whether a slot request or a paired VF withdraws the head for a cycle.

The heap's size is kept small and stands for the real capacity, so that the heap fills and empties
within the search and both insertions and swaps happen. The VFs, tags and owed bits are not modelled,
so the model holds more behaviour than the design: a pass covers the design only as far as the model
follows the RTL.
"""
import argparse
import sys
from collections import deque

INPROF_DEPTH = 4
FIRST_INPROF_LIMIT = 2
PROMOTE_LIMIT = 3
QUEUE_DEPTH = 8
FIRST_KEY_LIMIT = 5

# pipeline stage contents; scrubs of the walk, the promotion register and the scan make the same keys and
# promotions
EMPTY, GRANT, DOORBELL, SCRUB = range(4)
STAGE_NAMES = ("-", "grant", "doorbell", "scrub")

# outcomes at the math stage, named by the stage's contents
NOTHING, INPROF_KEY, EXCESS_KEY, PROMOTION = range(4)
OUTCOME_NAMES = {
    GRANT: (None, "re-key in profile", "re-key in excess", "promotion"),
    DOORBELL: (None, "first key in profile", "first key in excess", "promotion"),
    SCRUB: (None, "owed key in profile", "owed key in excess", "promotion"),
}

FIELDS = ("inprof", "excess", "heap", "insert_go", "swap_go", "head", "pick", "read", "operand", "math")


def successors(state, rules):
    inprof, excess, size, insert_go, swap_go, head_valid, pick, read, operand, math = state
    full = size == rules.heap_entries

    # room, from registers only; a doorbell's in-profile first key, a scrub's in-profile key and promotions
    # leave room for the re-keys of grants
    first_inprof_room = inprof < rules.first_inprof_limit
    rekey_inprof_room = inprof < INPROF_DEPTH
    promote_room = inprof < rules.promote_limit
    if rules.no_swap_room:
        queue_room = excess < QUEUE_DEPTH
    else:
        queue_room = excess + swap_go < QUEUE_DEPTH
    retry_room = excess < FIRST_KEY_LIMIT or promote_room

    # heap step of the cycle
    swap = swap_go and not pick
    remove = pick or swap
    start = remove or insert_go
    carried_valid = inprof > 0 or excess > 0
    inprof_pop = start and inprof > 0
    queue_pop = start and inprof == 0 and excess > 0

    # a first key may take the entry that a step frees in its cycle
    first_key_room = excess < FIRST_KEY_LIMIT or (excess == FIRST_KEY_LIMIT and queue_pop)

    faults = []
    if insert_go and not remove and full:
        faults.append("insertion into a full heap")
    if insert_go and not carried_valid:
        faults.append("insertion without a key")
    if remove and size == 0:
        faults.append("removal from an empty heap")
    if swap and not (full and inprof > 0):
        faults.append("swap without a full heap and an in-profile key")
    if swap and queue_pop:
        faults.append("excess queue popped and put back in one cycle")

    if remove:
        size_next = size if carried_valid else size - 1
    elif insert_go:
        size_next = size + 1
    else:
        size_next = size

    step_free = not pick and not insert_go and not swap_go

    if pick:
        slots = [("grant", GRANT)]
    else:
        slots = [("none", EMPTY), ("doorbell", DOORBELL), ("scrub", SCRUB)]
        if promote_room:
            slots.append(("promotion retry", SCRUB))
        if retry_room:
            slots.append(("retry", SCRUB))

    outcomes = [NOTHING] if math == EMPTY else [NOTHING, INPROF_KEY, EXCESS_KEY, PROMOTION]
    for outcome in outcomes:
        inprof_push = queue_push = False
        if outcome in (INPROF_KEY, EXCESS_KEY):
            inprof_key_room = {GRANT: rekey_inprof_room, DOORBELL: first_inprof_room, SCRUB: promote_room}[math]
            if outcome == INPROF_KEY and inprof_key_room:
                inprof_push, place = True, "in-profile queue"
            elif outcome == INPROF_KEY and math == GRANT:
                place = "owed"
                faults.append("re-key in profile without room")
            elif outcome == INPROF_KEY:
                place = "owed"
            elif queue_room if math == GRANT else first_key_room:
                queue_push, place = True, "excess queue"
            else:
                place = "owed"
        elif outcome == PROMOTION:
            if promote_room:
                inprof_push, place = True, "in-profile queue"
            else:
                place = "refused"
        else:
            place = None
        key_valid = inprof_push or queue_push

        inprof_next = inprof + inprof_push - inprof_pop
        excess_next = excess + queue_push + swap - queue_pop

        insert_next = step_free and (carried_valid or key_valid) and not full
        swap_open = step_free and full and inprof > 0 and excess < rules.swap_below
        for swap_next in ((False, True) if swap_open else (False,)):
            head_open = size_next > 0 and not insert_next and not swap_next
            for head_next in ((True, False) if head_open else (False,)):
                for pick_next in ((False, True) if head_valid and not pick else (False,)):
                    for slot, issued in slots:
                        state_next = (inprof_next, excess_next, size_next, insert_next, swap_next, head_next,
                                      pick_next, issued, read, operand)
                        events = {
                            "slot": slot,
                            "key": OUTCOME_NAMES[math][outcome] if outcome != NOTHING else None,
                            "place": place,
                            "swap": swap,
                            "insertion": insert_go and not remove,
                            "pick with insertion": pick and insert_go,
                            "swap dropped": swap_go and pick,
                            "swap decided": swap_next,
                            "head held": head_open and not head_next,
                            "faults": faults,
                        }
                        yield state_next, events


def count_events(seen, events):
    for name in ("swap", "insertion", "pick with insertion", "swap dropped"):
        seen[name] += events[name]
    key, place = events["key"], events["place"]
    seen["owed first key"] += place == "owed" and not key.startswith("re-key")
    seen["owed re-key"] += place == "owed" and key.startswith("re-key")
    seen["refused promotion"] += place == "refused"
    seen["owed in-profile first key"] += place == "owed" and key.endswith("key in profile") and not key.startswith("re-key")
    seen["in-profile key in the excess queue"] += place == "excess queue" and key.endswith("in profile")


def search(rules):
    start = (0, 0, 0, False, False, False, False, EMPTY, EMPTY, EMPTY)
    parent = {start: None}
    pending = deque([start])
    most = {"inprof": (0, start), "excess": (0, start)}
    seen = dict.fromkeys(("swap", "insertion", "pick with insertion", "swap dropped", "owed first key", "owed re-key",
                          "owed in-profile first key", "refused promotion"), 0)
    seen["in-profile key in the excess queue"] = 0
    fault = None
    while pending:
        state = pending.popleft()
        for state_next, events in successors(state, rules):
            count_events(seen, events)
            if events["faults"] and fault is None:
                fault = (events["faults"], state)
            if state_next in parent:
                continue
            parent[state_next] = (state, events)
            if state_next[0] > most["inprof"][0]:
                most["inprof"] = (state_next[0], state_next)
            if state_next[1] > most["excess"][0]:
                most["excess"] = (state_next[1], state_next)
            # an overflowed queue ends its trace
            if state_next[0] <= INPROF_DEPTH and state_next[1] <= QUEUE_DEPTH:
                pending.append(state_next)
    return parent, most, seen, fault


def trace(parent, state):
    cycles = [(state, None)]
    while parent[state] is not None:
        state, events = parent[state]
        cycles.append((state, events))
    return cycles[::-1]


def describe(state):
    values = dict(zip(FIELDS, state))
    for name in ("read", "operand", "math"):
        values[name] = STAGE_NAMES[values[name]]
    for name in ("insert_go", "swap_go", "head", "pick"):
        values[name] = int(values[name])
    return " ".join(f"{name} {values[name]}" for name in FIELDS)


def print_trace(parent, state):
    for cycle, (reached, events) in enumerate(trace(parent, state)):
        line = f"  {cycle:3d}  {describe(reached)}"
        if events is not None:
            notes = [f"slot {events['slot']}"]
            if events["key"]:
                notes.append(f"{events['key']} {'into the ' if events['place'].endswith('queue') else ''}"
                             f"{events['place']}")
            notes += [name for name in ("swap", "insertion", "pick with insertion", "swap dropped", "swap decided",
                                        "head held") if events[name]]
            line += "  | " + ", ".join(notes)
        print(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--heap-entries", type=int, default=3, help="heap capacity of the model")
    parser.add_argument("--no-swap-room", action="store_true",
                        help="keep no room for a swap's root: a key written beside it finds room below the "
                             "depth, and the swap is decided below the depth too")
    parser.add_argument("--swap-below", type=int,
                        help="excess queue count below which a swap is decided (depth less one, or the depth "
                             "with --no-swap-room)")
    parser.add_argument("--inprof-limits", type=int, nargs=2, metavar=("FIRST", "PROMOTION"),
                        default=(FIRST_INPROF_LIMIT, PROMOTE_LIMIT),
                        help="in-profile queue counts below which in-profile first keys and promotions enter it")
    parser.add_argument("--trace", action="store_true", help="print the trace to the fullest excess queue")
    rules = parser.parse_args()
    rules.first_inprof_limit, rules.promote_limit = rules.inprof_limits
    if rules.heap_entries < 1:
        parser.error("the heap needs at least one entry")
    if rules.swap_below is None:
        rules.swap_below = QUEUE_DEPTH if rules.no_swap_room else QUEUE_DEPTH - 1

    parent, most, seen, fault = search(rules)
    inprof_most, inprof_state = most["inprof"]
    excess_most, excess_state = most["excess"]
    print(f"fifo_bound: {len(parent)} states, in-profile queue at most {inprof_most} of {INPROF_DEPTH}, "
          f"excess queue at most {excess_most} of {QUEUE_DEPTH} (heap entries {rules.heap_entries}, "
          f"swap below {rules.swap_below}, swap room {'off' if rules.no_swap_room else 'on'})")
    print("fifo_bound: transitions with " + ", ".join(f"{name} {count}" for name, count in seen.items()))

    if fault is not None:
        faults, state = fault
        print(f"fifo_bound: FAIL, {'; '.join(faults)}; states to the first case:")
        print_trace(parent, state)
        return 1
    if seen["in-profile key in the excess queue"]:
        print("fifo_bound: FAIL, an in-profile key entered the excess queue")
        return 1
    if inprof_most > INPROF_DEPTH or excess_most > QUEUE_DEPTH:
        name, worst = ("in-profile", inprof_state) if inprof_most > INPROF_DEPTH else ("excess", excess_state)
        print(f"fifo_bound: FAIL, the {name} queue overflows; states to the worst case:")
        print_trace(parent, worst)
        return 1
    # a search that never reaches the cases the rules are for stands for nothing
    missing = [name for name, count in seen.items() if count == 0 and name != "in-profile key in the excess queue"]
    if len(parent) < 1000 or missing:
        print(f"fifo_bound: FAIL, the search is too small to stand for the shard"
              f"{': never ' + ', '.join(missing) if missing else ''}")
        return 1
    if rules.trace:
        print_trace(parent, excess_state)
    print("fifo_bound: PASS, neither queue passes its depth")
    return 0


if __name__ == "__main__":
    sys.exit(main())
