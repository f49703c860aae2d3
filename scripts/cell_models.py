#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_models.py KIT_VERILOG_DIR OUTPUT")
    source = Path(sys.argv[1])
    target = Path(sys.argv[2])

    files = sorted(source.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(files) != 5 or not (source / "empty.v").is_file():
        sys.exit(f"cell models: FAIL, expected five RVT model files and empty.v in {source}")
    text = "".join(path.read_text() for path in files + [source / "empty.v"])
    if text.count("primitive ") == 0:
        sys.exit("cell models: FAIL, no table primitives in the kit's models")

    # the table primitives are shared, so only the first copy keeps them
    modules = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
    lvt = text.replace("_ASAP7_75t_R", "_ASAP7_75t_L")
    slvt = modules.replace("_ASAP7_75t_R", "_ASAP7_75t_SL")

    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(lvt + slvt)


if __name__ == "__main__":
    main()
