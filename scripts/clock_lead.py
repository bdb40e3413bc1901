#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import ROOT, CheckError, run

TIMING_SECONDS = 1800


def main():
    parser = argparse.ArgumentParser(description="Clock lead of every memory over its registers, and the hold cells "
                                                 "on memory inputs")
    parser.add_argument("database", type=Path, help="database after clock tree synthesis (.odb)")
    parser.add_argument("--spef", type=Path, help="parasitics of the database")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "clock_lead")
    args = parser.parse_args()

    database = args.database.absolute()
    if database.suffix != ".odb" or not database.is_file():
        raise CheckError(f"{args.database} is not an OpenROAD database")
    spef = ""
    if args.spef:
        spef = str(args.spef.absolute())
        if not os.path.isfile(spef):
            raise CheckError(f"{args.spef} is missing")
    if not os.environ.get("FLOW_HOME"):
        raise CheckError("FLOW_HOME is not set")
    out = args.out.absolute()
    out.mkdir(parents=True, exist_ok=True)
    print(f"clock_lead: {args.database}")

    log = out / "clock_lead.log"
    status = 0
    try:
        run(["openroad", "-exit", "-no_init", "-threads", "4", str(ROOT / "scripts" / "clock_lead.tcl")], log,
            TIMING_SECONDS, cwd=ROOT, environment={"TRE_DATABASE": str(database), "TRE_SPEF": spef, "TRE_OUT": str(out)})
    except CheckError as error:
        status = 1
        failure = error
    lines = log.read_text(errors="replace").splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("Clock tree:")), len(lines))
    print("\n".join(lines[start:]))
    verdicts = [line for line in lines if line.startswith("clock_lead: ")]
    if status == 0 and verdicts and verdicts[-1].startswith("clock_lead: PASS"):
        return 0
    if not verdicts:
        raise failure if status else CheckError(f"no verdict in {log}")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"clock_lead: FAIL, {error}")
        sys.exit(1)
