#!/usr/bin/env python3

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import feq_model as fm  # noqa: E402

TAPS = fm.TAPS
CASES = fm.ROOT / "tests" / "cases"


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def check(folder):
    params = read_hex(folder / "params.hex")
    stim = read_hex(folder / "stim.hex")
    expect = read_hex(folder / "expect.hex")
    targets = read_hex(folder / "target.hex")
    final = read_hex(folder / "final.hex")
    count, step_word, block, latency, lines, captures, drain, has_init = params
    problems = []
    if (count, lines, captures) != (len(stim), len(expect), len(targets)):
        problems.append("line counts differ from params.hex")
    end = count + drain

    # pins and the edges in reset
    pin = [k < count and (stim[k] >> 385) & 1 for k in range(end)]
    in_reset = [any(pin[max(0, k - 3):k]) for k in range(end)]

    # blocks taken, blocks shown and captures
    shown = []
    captured = []
    previous = [[0] * 4] * (TAPS - 1)
    number = 0
    for k in range(count):
        if in_reset[k]:
            previous = [[0] * 4] * (TAPS - 1)
            number = 0
            continue
        if not (stim[k] >> 384) & 1:
            continue
        samples = [[fm.signed(stim[k] >> (24 * s + 6 * i), 6) for i in range(4)] for s in range(16)]
        extended = previous + samples
        previous = samples[16 - (TAPS - 1):]
        if not any(in_reset[k + 1:k + 6]):
            shown.append((k, extended))
        if number % 4 == 0:
            n = number // 4
            s = n % 16
            regressor = [extended[s + TAPS - 1 - t] for t in range(TAPS)]
            captured.append((k, n % 4096, s, regressor))
        number += 1
    if len(shown) != len(expect):
        problems.append(f"{len(shown)} blocks shown, expect.hex has {len(expect)}")
        return problems
    outputs = {e: [[fm.signed(word >> (32 * s + 8 * o), 8) for o in range(4)] for s in range(16)]
               for (e, _), word in zip(shown, expect)}

    # stand-in errors, then injected ones in their place
    sends = {}
    position = 0
    g = 0
    last_shown = -1
    for e, _ in shown:
        if any(pin[max(0, last_shown):e + 4]):
            position = 0
        last_shown = e + 5
        number = position
        position += 1
        if number % 4:
            continue
        n = number // 4
        s = n % 16
        loop = targets[g] >> 40
        target = [fm.signed(targets[g] >> (10 * o), 10) for o in range(4)]
        g += 1
        send = e + loop
        if loop == 0 or any(pin[e + 5:send]):
            continue
        sends[send] = (s, n % 4096, [fm.sat(outputs[e][s][o] - target[o], 10) for o in range(4)])
    if g != len(targets):
        problems.append(f"{g} captures shown, target.hex has {len(targets)}")
    for k in range(count):
        if (stim[k] >> 386) & 1:
            word = stim[k]
            sends[k] = ((word >> 387) & 0xF, (word >> 391) & 0xFFF,
                        [fm.signed(word >> (403 + 10 * o), 10) for o in range(4)])

    # the core's error path and store
    def start_state():
        return dict(store=fm.reset_store(), acc=[0] * fm.COEFS, accepted=0, window=None,
                    counts=dict.fromkeys(fm.COUNT_NAMES, 0), flags=[False, False],
                    step=fm.STEP_RESET, leak=fm.LEAK_RESET, block=fm.BLOCK_RESET,
                    latency=fm.LATENCY_RESET, updates=[], decisions={}, recent=[],
                    write=None, written=0)

    state = start_state()
    state.update(step=step_word & 0x1F, leak=(step_word >> 8) & 0x1F, block=block, latency=latency)
    if has_init:
        state["store"] = [fm.signed(c, 16) for c in read_hex(folder / "init.hex")]
    sets = [(-1, [fm.coef_h(c) for c in state["store"]])]
    history = [None] * fm.ROWS
    captures_at = {k: rest for k, *rest in captured}

    for k in range(end):
        if in_reset[k]:
            state = start_state()
            sets.append((k, [fm.coef_h(c) for c in state["store"]]))
            continue
        store, acc, counts = state["store"], state["acc"], state["counts"]

        for start in list(state["updates"]):
            position = k - start - (TAPS + 2)
            if 0 <= position < fm.COEFS:
                c = store[position]
                value = c - (fm.rnd(c, state["leak"]) if state["leak"] else 0)
                value -= fm.rnd(acc[position], state["step"])
                state["flags"][1] |= fm.sat(value, 16) != value
                store[position] = fm.sat(value, 16)
            if k == start + TAPS + 50:
                state["acc"] = acc = [0] * fm.COEFS
                state["accepted"] = 0
                counts["updates"] += 1
                state["updates"].remove(start)
                sets.append((k, [fm.coef_h(c) for c in store]))

        if state["write"] and state["write"][0] == k:
            history[state["write"][1]] = state["write"][2]
            state["written"] = min(fm.ROWS, state["written"] + 1)
            state["write"] = None

        record = state["decisions"].pop(k, None)
        if record is not None:
            row = record.get("row")
            window = state["window"]
            written = record["written"] == fm.ROWS or record["written"] > record["tag"] % fm.ROWS
            if record["overrun"]:
                cause = "overrun"
            elif not written or row is None or row[:2] != (record["tag"], record["slot"]):
                cause = "mismatch"
            elif window and window[0] < k <= window[1]:
                cause = "stale"
            else:
                cause = "accepted"
            counts[cause] += 1
            if cause == "accepted":
                regressor = row[2]
                for t in range(TAPS):
                    for o in range(4):
                        for i in range(4):
                            position = (4 * o + i) * TAPS + t
                            value = acc[position] + record["errors"][o] * regressor[t][i]
                            state["flags"][0] |= fm.sat(value, 24) != value
                            acc[position] = fm.sat(value, 24)
                state["accepted"] += 1
                if state["accepted"] == max(state["block"], 1):
                    state["updates"].append(k)
                    state["window"] = (k, k + TAPS + 50 + state["latency"])

        lookup_next = False
        if k in sends:
            slot, tag, errors = sends[k]
            overrun = any(k - 3 <= j < k for j in state["recent"])
            record = dict(overrun=overrun, slot=slot, tag=tag, errors=errors,
                          written=state["written"])
            if not overrun:
                state["recent"].append(k)
                lookup_next = True
                record["row"] = history[tag % fm.ROWS]
            state["decisions"][k + 2] = record

        if k in captures_at:
            tag, slot, regressor = captures_at[k]
            state["write"] = (k + 2 if lookup_next else k + 1, tag % fm.ROWS, (tag, slot, regressor))

    # outputs with the set in force when each block was sampled
    wrong = 0
    for e, extended in shown:
        tiles = [h for commit, h in sets if commit <= e][-1]
        if fm.filter_block(extended, tiles) != outputs[e]:
            wrong += 1
    if wrong:
        problems.append(f"{wrong} output blocks differ")

    flags = state["flags"]
    status = int(flags[0]) << 8 | int(flags[1]) << 9 | state["accepted"] << 16
    words = [c & 0xFFFF for c in state["store"]] + [status]
    words += [state["counts"][name] for name in fm.COUNT_NAMES]
    differing = [n for n in range(len(words)) if n >= len(final) or words[n] != final[n]]
    if differing:
        problems.append(f"final.hex differs at words {differing[:8]}")
    return problems


def main():
    names = sys.argv[1:] or sorted(p.name for p in CASES.iterdir() if p.is_dir())
    failed = 0
    skipped = 0
    for name in names:
        # a sweep writes registers during traffic, which this reading does not follow
        if (CASES / name / "sweep.hex").exists():
            print(f"{name}: not read (register writes during traffic)")
            skipped += 1
            continue
        problems = check(CASES / name)
        print(f"{name}: " + ("agrees" if not problems else "; ".join(problems)))
        failed += bool(problems)
    print(f"{len(names) - failed - skipped} passed, {failed} failed, {skipped} not read")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
