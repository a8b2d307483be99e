import argparse
import pathlib
import sys

RETIRE = 1 << 63
EARLY_OR_EAGER = 1 << 9 | 1 << 12


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("image", type=pathlib.Path)
    parser.add_argument("copy", type=pathlib.Path)
    arguments = parser.parse_args()

    words = [int(line, 16) for line in arguments.image.read_text().split("\n") if line and not line.startswith("//")]
    launch_offset = words[3] >> 32

    # the second group of the first launch whose front end runs every path from the issued group
    for launch in range(words[3] & 0xFFFF_FFFF):
        record = launch_offset + 4 * launch
        offset, count = words[record + 2] >> 32, words[record + 2] & 0xFFFF_FFFF
        if words[record] & EARLY_OR_EAGER or count < 2 or words[offset + 1] & RETIRE:
            continue
        group = offset + 1
        words[group] += 1 << 32
        arguments.copy.parent.mkdir(parents=True, exist_ok=True)
        arguments.copy.write_text(f"// {arguments.image.name} with the PC of word {group} changed\n"
                                  + "".join(f"{word:016x}\n" for word in words))
        print(f"{arguments.copy}: launch {launch} of warp {words[record] & 0x1F}, second group expected at pc "
              f"0x{words[group] >> 32 & 0xFFF_FFFF:x} in place of 0x{(words[group] >> 32 & 0xFFF_FFFF) - 1:x}")
        return 0
    print(f"{arguments.image}: no launch with a second group to change", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
