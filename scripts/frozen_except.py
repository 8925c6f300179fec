#!/usr/bin/env python3
"""Hold the frozen table's exceptions of a sign-off configuration to the ECO's list.

usage: frozen_except.py LIST CONFIG [--write]
"""

import re
import sys
import tomllib


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--write"]
    write = "--write" in sys.argv[1:]
    if len(arguments) != 2:
        sys.exit(__doc__.strip())
    list_path, config_path = arguments
    wanted = [line.strip() for line in open(list_path) if line.strip()]
    text = open(config_path).read()
    present = tomllib.loads(text).get("frozen", {}).get("except")
    if present is None:
        sys.exit(f"FAIL frozen-except: {config_path} has no frozen.except")
    if write:
        block = "except = [\n" + "".join(f'  "{name}",\n' for name in wanted) + "]"
        text, count = re.subn(r"(?ms)^except = \[\n.*?^\]", lambda match: block, text)
        if count != 1:
            sys.exit(f"FAIL frozen-except: no single except list in {config_path}")
        open(config_path, "w").write(text)
        print(f"frozen-except: {len(wanted)} names written to {config_path}")
        return
    missing = sorted(set(wanted) - set(present))
    extra = sorted(set(present) - set(wanted))
    if missing or extra:
        print(f"FAIL frozen-except: {config_path} lacks {len(missing)} and has {len(extra)} names beyond the ECO's "
              f"list {list_path}, such as {(missing + extra)[:3]}")
        sys.exit(1)
    print(f"frozen-except: {config_path} names the ECO's {len(wanted)} cells")


if __name__ == "__main__":
    main()
