#!/usr/bin/env python3
import json
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "model" / "tests"))

from brx_model import acq  # noqa: E402
from test_acq import burst  # noqa: E402


def main():
    out = pathlib.Path(sys.argv[1])
    pipes = int(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    cases = json.loads((ROOT / "tests" / "cases" / "acq" / "grids.json").read_text())
    lines = [f"{len(cases)}"]
    (out / "names.txt").write_text("".join(case["name"] + "\n" for case in cases))
    for index, case in enumerate(cases):
        rng = np.random.default_rng(case["seed"])
        real, imag = burst(rng, case["amplitude"], case["bin"], case["hypothesis"],
                           case["rate_step"], case["sigma"])
        for position, real_value, imag_value in case.get("words", []):
            real[position] = real_value
            imag[position] = imag_value
        words = ((real & 0xFFFF) << 16) | (imag & 0xFFFF)
        (out / f"snapshot_{index}.hex").write_text("".join(f"{int(w):08x}\n" for w in words))
        result = acq.acquire(real, imag, case["rate_step"], pipes=pipes)
        lines.append(" ".join(str(int(v)) for v in (
            case["rate_step"], result["bin"], result["hypothesis"], result["peak"],
            result["noise"], result["reject"], result["grid_cycles"])))
        # the result is rejected when both margins are 0 or less
        peak_margin = ((result["peak"] << 14) - acq.PEAK_FACTOR * result["noise_sum"]
                       - (acq.PEAK_OFFSET << 14))
        neighbourhood_margin = ((result["neighbourhood"] << 14) - acq.NEIGHBOURHOOD_FACTOR * result["noise_sum"]
                                - (acq.NEIGHBOURHOOD_OFFSET << 14))
        print(f"{case['name']:15s} bin {result['bin']:3d} hypothesis {result['hypothesis']:2d} "
              f"peak {result['peak']:5d} noise {result['noise']:5d} reject {int(result['reject'])} "
              f"margins {peak_margin} {neighbourhood_margin}")
    (out / "expected.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
