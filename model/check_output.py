import argparse
import sys
from pathlib import Path

import memc_model as model


def read_beats(path):
    return [model.Beat.parse(line) for line in Path(path).read_text().split()]


def beat_places(pictures):
    places = []
    for picture_index, line in enumerate(pictures):
        settings = model.Settings(int(line[0:8], 16), int(line[8:16], 16), int(line[16:24], 16))
        for row in range(settings.rows):
            for block in model.STRIPE_BLOCKS:
                for phase in settings.phases:
                    for beat in range(12):
                        places.append((picture_index, row, block, phase, beat))
    return places


def pixel_name(row, block, beat, pixel):
    if beat < 8:
        return f"Y line {8 * row + beat} column {8 * block + pixel}"
    plane = "Cb" if beat < 10 else "Cr"
    line = 4 * row + 2 * ((beat - 8) % 2) + pixel // 4
    return f"{plane} line {line} column {4 * block + pixel % 4}"


def main():
    parser = argparse.ArgumentParser(description="compare captured output beats with a case's expected output")
    parser.add_argument("case", help="case folder holding pictures.hex and output.hex")
    parser.add_argument("captured", help="captured beats, one 18-digit hex word per line")
    parser.add_argument("--limit", type=int, default=10, help="mismatching beats to print")
    arguments = parser.parse_args()

    case = Path(arguments.case)
    pictures = (case / "pictures.hex").read_text().split()
    expected = read_beats(case / "output.hex")
    captured = read_beats(arguments.captured)
    places = beat_places(pictures)
    if len(places) != len(expected):
        sys.exit(f"{case}: pictures.hex gives {len(places)} output beats, output.hex holds {len(expected)}")

    mismatches = 0
    for index, (want, got) in enumerate(zip(expected, captured)):
        if want == got:
            continue
        mismatches += 1
        if mismatches > arguments.limit:
            continue
        picture, row, block, phase, beat = places[index]
        print(f"beat {index}: picture {picture}, block row {row}, block {block}, phase {phase}, beat {beat} of 12")
        if want.user != got.user or want.last != got.last:
            print(f"  marks: expected tuser {want.user:x} tlast {want.last}, got tuser {got.user:x} tlast {got.last}")
        for pixel, (want_pixel, got_pixel) in enumerate(zip(model.unpack(want.data), model.unpack(got.data))):
            if want_pixel != got_pixel:
                print(f"  {pixel_name(row, block, beat, pixel)}: expected {want_pixel}, got {got_pixel}")

    if len(captured) != len(expected):
        print(f"captured {len(captured)} beats, expected {len(expected)}")
    print(f"{mismatches} of {min(len(captured), len(expected))} compared beats differ")
    if mismatches or len(captured) != len(expected):
        sys.exit(1)


if __name__ == "__main__":
    main()
