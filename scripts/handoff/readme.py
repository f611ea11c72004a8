#!/usr/bin/env python3
"""The hand-off package's README: the build's clock and limits, as the sign-off runs' configurations give them."""

import argparse
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from signoff_config import ConfigError, ir_drop_pct, load, period_ps, port_delay_ps, run_config  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", type=Path, required=True, help="the top's sign-off folder")
    parser.add_argument("--slice", type=Path, required=True, help="the slice's sign-off folder")
    parser.add_argument("--grade", required=True, help="LZD_GRADE of the build")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        top_config, slice_config = run_config(args.top), run_config(args.slice)
        top, slice_ = load(top_config), load(slice_config)
        period = period_ps(top, "core_clk", "func")
        slice_period = period_ps(slice_, "core_clk", "func")
        if abs(period - slice_period) > 0.05:
            raise ConfigError(f"{top_config.stem} times core_clk at {period:g} ps and {slice_config.stem} "
                              f"at {slice_period:g} ps")
        axi_input = port_delay_ps(top, "m_axi_arready", "func", "input")
        axi_output = port_delay_ps(top, "m_axi_araddr", "func", "output")
        top_ir, slice_ir = ir_drop_pct(top), ir_drop_pct(slice_)
    except ConfigError as error:
        print(f"handoff readme: FAIL {error}")
        return 1

    frequency = 1000.0 / period
    paragraphs = [
        f"core_clk runs at {period:g} ps in func mode, as the sign-off configurations {top_config.stem} and "
        f"{slice_config.stem} give it. The AXI4 ports take {axi_input:g} ps of input delay and {axi_output:g} ps "
        f"of output delay. The static IR drop limits are {top_ir:g}% for the top and {slice_ir:g}% for the slice.",
        f"The constraints in lzd_top/ and lzd_slice/ were written with LZD_GRADE={args.grade}, from the same "
        "sign-off runs whose parasitics are packaged. manifest.tsv lists every file with its checksum, its source "
        "and the command that made it.",
    ]
    text = f"Chartreuse-LZD hand-off package: the {frequency:.1f} GHz grade (LZD_GRADE={args.grade})\n\n"
    text += "\n\n".join(textwrap.fill(paragraph, 78, break_on_hyphens=False) for paragraph in paragraphs) + "\n"
    args.out.write_text(text)
    print(f"handoff readme: {frequency:.1f} GHz, core_clk {period:g} ps, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
