#!/usr/bin/env python3
# ============================================================================
# direction_error.py : direction_error.c against the model's CORDIC
# ============================================================================

import random
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.ink_model import direction  # noqa: E402

VECTORS = 200_000
SEED    = 1


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: direction_error.py DIRECTION_ERROR_BINARY")
    rng = random.Random(SEED)
    vectors = [(0, 0), (65535, 65535), (-65535, -65535), (-65535, 65535), (1, 0), (-1, 0), (0, -1)]
    while len(vectors) < VECTORS:
        scale = rng.choice((16, 256, 4096, 65536))
        vectors.append((rng.randrange(-scale + 1, scale), rng.randrange(-scale + 1, scale)))

    lines = "".join(f"{dx} {dy}\n" for dx, dy in vectors)
    result = subprocess.run([sys.argv[1], "check"], input=lines, capture_output=True, text=True, check=True)
    answers = [tuple(int(field) for field in line.split()) for line in result.stdout.splitlines()]
    if len(answers) != len(vectors):
        sys.exit(f"FAIL: {len(answers)} answers for {len(vectors)} vectors")

    wrong = 0
    for (dx, dy), answer in zip(vectors, answers):
        ux, uy, _ = direction(dx, dy)
        if answer != (dx, dy, ux, uy):
            wrong += 1
            if wrong <= 5:
                print(f"mismatch at {dx}, {dy}: binary {answer[2:]}, model {(ux, uy)}")
    print(f"{len(vectors)} vectors, {wrong} mismatches")
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
