#!/usr/bin/env python3
#------------------------------------------------------------------------------
# gen_messages.py : control-link messages from the reference model
#------------------------------------------------------------------------------

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.protocol import MAX_SYMBOLS, ControlMessage, crc16, message_words

DIRECTED = 1
TRAFFIC  = 2


def random_message(rng, count, part=None):
    return ControlMessage(handset=rng.randrange(8),
                          part=rng.randrange(3) if part is None else part,
                          harq=rng.randrange(16),
                          slot=rng.randrange(1 << 16),
                          symbols=[rng.randrange(4) for _ in range(count)])


def line(group, message, corrupt=False, deliver=True):
    words = message_words(message, corrupt)
    crc_ok = crc16(words[1:-1]) == words[-1]
    fields = [group, message.handset, message.part, message.harq, message.slot, message.count,
              int(crc_ok), int(deliver), len(words)]
    return " ".join(str(value) for value in fields) + " " + " ".join(f"{word:04x}" for word in words)


def directed(rng):
    lines = []
    for count in (0, 1, 7, 8, 9, 64, 100, MAX_SYMBOLS - 1, MAX_SYMBOLS):
        lines.append(line(DIRECTED, random_message(rng, count)))
    for _ in range(12):
        lines.append(line(DIRECTED, random_message(rng, rng.randrange(MAX_SYMBOLS + 1))))

    # Bad CRC, count above the limit, and part 3 with good and bad CRC
    special = [line(DIRECTED, random_message(rng, 50), corrupt=True),
               line(DIRECTED, random_message(rng, MAX_SYMBOLS), corrupt=True),
               line(DIRECTED, random_message(rng, MAX_SYMBOLS + 1), deliver=False),
               line(DIRECTED, random_message(rng, 8191), deliver=False),
               line(DIRECTED, random_message(rng, 16, part=3)),
               line(DIRECTED, random_message(rng, 10, part=3)),
               line(DIRECTED, random_message(rng, 40, part=3), corrupt=True)]
    for index, entry in enumerate(special):
        lines.insert(2 + 4 * index, entry)

    for _ in range(8):
        lines.append(line(DIRECTED, random_message(rng, rng.randrange(MAX_SYMBOLS + 1))))
    return lines


def traffic(rng, messages):
    lines = []
    for _ in range(messages):
        count = MAX_SYMBOLS if rng.random() < 0.4 else rng.randrange(MAX_SYMBOLS + 1)
        lines.append(line(TRAFFIC, random_message(rng, count)))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--traffic", type=int, default=1000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = directed(rng) + traffic(rng, args.traffic)
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"gen_messages: {len(lines)} messages")


if __name__ == "__main__":
    main()
