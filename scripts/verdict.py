# ============================================================================
# verdict.py : failed items, verdict line and tool runs
# ============================================================================

import os
import subprocess
import sys
from pathlib import Path


class Check:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def fail(self, item, text):
        self.failures.append(item)
        print(f"FAIL {item}: {text}")

    def stop(self, text, item="run"):
        print(f"FAIL {item}: {text}")
        print(f"{self.name} FAIL")
        sys.exit(1)

    # Bad arguments fail
    def parse(self, parser):
        try:
            return parser.parse_args()
        except SystemExit as error:
            if error.code:
                self.stop("arguments not understood", "usage")
            raise

    # A crash fails too
    def run(self, main, *arguments):
        try:
            main(*arguments)
        except SystemExit:
            raise
        except Exception as error:
            self.stop(repr(error), "crash")
        if self.failures:
            print(f"{self.name} FAIL ({len(self.failures)} items)")
            sys.exit(1)
        print(f"{self.name} PASS")

    # ------------------------------------------------------------------------
    # Inputs and tools
    # ------------------------------------------------------------------------
    # With a design, the database goes into the session that Tcl commands see
    def read_block(self, path, design=None):
        if not os.path.exists(path):
            self.stop(f"{path} is missing", "input")
        if design is None:
            import odb

            db = odb.dbDatabase.create()
            odb.read_db(db, path)
        else:
            design.readDb(path)
            db = design.getDb()
        if db.getChip() is None or db.getChip().getBlock() is None:
            self.stop(f"{path} holds no block", "input")
        return db.getChip().getBlock()

    def tool(self, command, log, timeout, must_pass=True):
        """Return code of a tool run with its output in log."""
        name = Path(command[0]).name
        with open(log, "w") as out:
            try:
                result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
            except FileNotFoundError:
                self.stop(f"{name} is not installed")
            except subprocess.TimeoutExpired:
                self.stop(f"{name} timed out after {timeout} s, see {log}")
        if must_pass and result.returncode != 0:
            for line in Path(log).read_text(errors="replace").strip().splitlines()[-5:]:
                print(f"  {line}")
            self.stop(f"{name} returned {result.returncode}, see {log}")
        return result.returncode
