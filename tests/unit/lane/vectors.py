import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from brx_model import lane  # noqa: E402


def main(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    # every code group against both running disparities
    with open(folder / "decode.hex", "w") as out:
        for code in range(1024):
            for rd in (-1, 1):
                result = lane.decode(code, rd)
                word = (code << 16) | ((rd > 0) << 15) | (result.octet << 4)
                word |= (result.control << 3) | (result.code_error << 2)
                word |= (result.disparity_error << 1) | (result.rd > 0)
                out.write(f"{word:07x}\n")

    # encoder for the testbench transmitter, index {rd, control, octet}
    with open(folder / "encode.hex", "w") as out:
        for rd in (-1, 1):
            for control in (False, True):
                for octet in range(256):
                    if control and octet not in lane.K_CODES:
                        out.write("000\n")
                        continue
                    code, next_rd = lane.encode(octet, control, rd)
                    out.write(f"{((next_rd > 0) << 10) | code:03x}\n")


if __name__ == "__main__":
    main(sys.argv[1])
