#!/usr/bin/env python3
"""Reference model of the half-product code encoder, payload beats to line beats."""

import argparse
import pathlib
import random
import sys

N = 512
INFO = 493
PARITY = 19
WORDS = 256
BEAT_BITS = 256
PAYLOAD_BITS = INFO * (INFO - 1) // 2
PAYLOAD_BEATS = (PAYLOAD_BITS + BEAT_BITS - 1) // BEAT_BITS
LINE_BITS = WORDS * (N - 1)
LINE_BEATS = LINE_BITS // BEAT_BITS

FIELD_POLY = 0x211
M3_POLY = 0x259
GENERATOR = 0x495C9

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def poly_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def poly_mod(a, m):
    degree = m.bit_length() - 1
    while a.bit_length() - 1 >= degree:
        a ^= m << (a.bit_length() - 1 - degree)
    return a


def gf_mul(a, b):
    return poly_mod(poly_mul(a, b), FIELD_POLY)


def gf_pow(a, e):
    result = 1
    for _ in range(e):
        result = gf_mul(result, a)
    return result


def poly_eval_gf(poly, x):
    result = 0
    for bit in reversed(range(poly.bit_length())):
        result = gf_mul(result, x) ^ ((poly >> bit) & 1)
    return result


def parity_columns():
    """h[c] for every column: a 19-bit vector, bit k lands in column 493+k."""
    remainder = [0] * (N - 1)
    value = 1
    for j in range(N - 1):
        remainder[j] = value
        value <<= 1
        if value >> 18 & 1:
            value ^= GENERATOR
    table = []
    for c in range(N):
        if c >= INFO:
            table.append(0)
            continue
        rem = remainder[510 - c]
        vector = 0
        for k in range(18):
            vector |= ((rem >> (17 - k)) & 1) << k
        overall = 1 ^ (bin(vector).count("1") & 1)
        table.append(vector | (overall << 18))
    return table


H = parity_columns()


def payload_positions():
    """(row, column) of every payload bit, in payload order."""
    order = []
    for w in range(WORDS):
        first = w + 1 if w < PARITY else PARITY
        for p in range(first, INFO):
            if p == w:
                continue
            if p > w:
                order.append((w, p))
            else:
                order.append((N - 1 - w, N - 1 - p))
    return order


POSITIONS = payload_positions()


def bits_of_beats(beats, count):
    bits = []
    for beat in beats:
        for i in range(BEAT_BITS):
            bits.append((beat >> i) & 1)
    return bits[:count]


def beats_of_bits(bits):
    beats = []
    for start in range(0, len(bits), BEAT_BITS):
        value = 0
        for i, bit in enumerate(bits[start:start + BEAT_BITS]):
            value |= bit << i
        beats.append(value)
    return beats


def encode(payload_beats):
    """Frame as a list of 512 row integers (bit c of row r is A[r][c])."""
    if len(payload_beats) != PAYLOAD_BEATS:
        raise ValueError(f"{len(payload_beats)} payload beats, {PAYLOAD_BEATS} expected")
    rows = [0] * N
    for bit, (r, c) in zip(bits_of_beats(payload_beats, PAYLOAD_BITS), POSITIONS):
        if bit:
            rows[r] |= 1 << c
            rows[c] |= 1 << r

    # rows 0..492
    parities = []
    for r in range(INFO):
        vector = 0
        row = rows[r]
        while row:
            low = row & -row
            vector ^= H[low.bit_length() - 1]
            row ^= low
        parities.append(vector)
        rows[r] |= vector << INFO
        for k in range(PARITY):
            if vector >> k & 1:
                rows[INFO + k] |= 1 << r

    # corner rows
    for k in range(PARITY):
        vector = 0
        for c in range(INFO):
            if parities[c] >> k & 1:
                vector ^= H[c]
        rows[INFO + k] |= vector << INFO
    return rows


def folded_bit(rows, w, p):
    if p > w:
        return rows[w] >> p & 1
    if p == w:
        return 0
    return rows[N - 1 - w] >> (N - 1 - p) & 1


def line_beats(rows):
    bits = []
    for w in range(WORDS):
        for p in range(N):
            if p != w:
                bits.append(folded_bit(rows, w, p))
    return beats_of_bits(bits)


def pad_payload(beats):
    """Client rules: a short frame is padded with zero beats, a long one cut."""
    beats = list(beats[:PAYLOAD_BEATS])
    return beats + [0] * (PAYLOAD_BEATS - len(beats))


def encode_to_line(payload_beats):
    return line_beats(encode(pad_payload(payload_beats)))


# self-check

def check_code():
    errors = []
    if poly_mul(FIELD_POLY, M3_POLY) != GENERATOR:
        errors.append("generator is not m1 * m3")
    alpha = 2
    if gf_pow(alpha, 511) != 1 or any(gf_pow(alpha, d) == 1 for d in (7, 73)):
        errors.append("x is not primitive modulo the field polynomial")
    for e in (1, 2, 3, 4):
        if poly_eval_gf(GENERATOR, gf_pow(alpha, e)) != 0:
            errors.append(f"alpha^{e} is not a root of the generator")
    if PAYLOAD_BITS != 121278 or PAYLOAD_BEATS != 474 or LINE_BEATS != 511:
        errors.append("frame sizes differ from 121,278 bits, 474 and 511 beats")
    if len(POSITIONS) != PAYLOAD_BITS or len(set(POSITIONS)) != PAYLOAD_BITS:
        errors.append("payload order does not cover the information triangle once")
    if any(not r < c < INFO for r, c in POSITIONS):
        errors.append("payload order leaves the information triangle")
    return errors


def check_frame(rows, label):
    errors = []
    for r in range(N):
        if rows[r] >> r & 1:
            errors.append(f"{label}: diagonal bit of row {r} is set")
            break
    for r in range(N):
        for c in range(r + 1, N):
            if (rows[r] >> c & 1) != (rows[c] >> r & 1):
                errors.append(f"{label}: A[{r}][{c}] differs from A[{c}][{r}]")
                return errors
    for r in range(N):
        polynomial = 0
        for c in range(N - 1):
            polynomial |= (rows[r] >> c & 1) << (510 - c)
        if poly_mod(polynomial, GENERATOR):
            errors.append(f"{label}: row {r} is not a BCH codeword")
            break
        if bin(rows[r]).count("1") & 1:
            errors.append(f"{label}: row {r} has odd weight")
            break
    for k in range(PARITY):
        for m in range(PARITY):
            if (rows[INFO + k] >> (INFO + m) & 1) != (rows[INFO + m] >> (INFO + k) & 1):
                errors.append(f"{label}: corner square is not symmetric at {k},{m}")
                return errors
    return errors


def check_fold(rows, label):
    """Every bit above the diagonal is sent exactly once."""
    seen = set()
    for w in range(WORDS):
        for p in range(N):
            if p == w:
                continue
            cell = (w, p) if p > w else (N - 1 - w, N - 1 - p)
            seen.add(cell)
    if len(seen) != LINE_BITS:
        return [f"{label}: fold does not cover the triangle"]
    return []


def self_check():
    errors = check_code()
    generator = random.Random(7)
    frames = {
        "random": [generator.getrandbits(BEAT_BITS) for _ in range(PAYLOAD_BEATS)],
        "ones": [(1 << BEAT_BITS) - 1] * PAYLOAD_BEATS,
        "single": [0] * (PAYLOAD_BEATS - 1) + [1 << 189],
    }
    for index, beats in enumerate(vector_frames()):
        frames[f"vector {index}"] = beats
    for label, beats in frames.items():
        rows = encode(beats)
        errors += check_frame(rows, label)
        errors += check_fold(rows, label)
        if len(line_beats(rows)) != LINE_BEATS:
            errors.append(f"{label}: line has the wrong beat count")

    # a broken encoder must be caught
    rows = encode(frames["random"])
    rows[100] ^= 1 << 200
    if not check_frame(rows, "broken"):
        errors.append("a frame with one flipped bit passed the check")
    rows[200] ^= 1 << 100
    if not check_frame(rows, "broken"):
        errors.append("a symmetric frame with two flipped bits passed the check")
    return errors


# vectors

def vector_frames():
    generator = random.Random(2026)
    random_frame = [generator.getrandbits(BEAT_BITS) for _ in range(PAYLOAD_BEATS)]
    ones_frame = [(1 << BEAT_BITS) - 1] * PAYLOAD_BEATS
    sparse_frame = [0] * PAYLOAD_BEATS
    for n in (0, 1, 491, 492, 4000, 60000, PAYLOAD_BITS - 1):
        sparse_frame[n // BEAT_BITS] |= 1 << (n % BEAT_BITS)
    # bits 255:190 of the last beat carry no payload and must be ignored
    sparse_frame[-1] |= generator.getrandbits(BEAT_BITS) & ~((1 << 190) - 1)
    return [random_frame, ones_frame, sparse_frame]


def hex_lines(beats):
    return [f"{beat:064x}" for beat in beats]


def vector_files():
    frames = vector_frames()
    note = "// generated by model/hpce_model.py --vectors; do not edit"
    payload = [note]
    line = [note]
    for beats in frames:
        payload += hex_lines(beats)
        line += hex_lines(encode_to_line(beats))
    return {
        "payload.hex": "\n".join(payload) + "\n",
        "line.hex": "\n".join(line) + "\n",
    }


def write_vectors(folder):
    folder.mkdir(parents=True, exist_ok=True)
    for name, text in vector_files().items():
        (folder / name).write_text(text)
        print(f"wrote {folder / name}")


def check_vectors(folder):
    errors = []
    for name, text in vector_files().items():
        path = folder / name
        if not path.exists():
            errors.append(f"{path} is missing")
        elif path.read_text() != text:
            errors.append(f"{path} differs from the model")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="check the model and the stored vectors")
    parser.add_argument("--vectors", action="store_true", help="write the vectors")
    parser.add_argument("--out", type=pathlib.Path, default=CASES, help="folder of the vectors")
    args = parser.parse_args()

    if args.vectors:
        write_vectors(args.out)
    if args.check or not args.vectors:
        errors = self_check() + check_vectors(args.out)
        for error in errors:
            print(f"FAIL {error}")
        if errors:
            sys.exit(1)
        print("model check passed")


if __name__ == "__main__":
    main()
