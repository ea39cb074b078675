"""An OpenROAD session for the Python scripts of the flow (openroad -python).

It loads the technology, the cell and the SRAM LEFs as load.tcl does, and
runs Tcl commands so that an error stops the script instead of being
printed and passed over.
"""

import os
import sys

from openroad import Design, Tech

SCRIPTS = os.path.dirname(os.path.abspath(__file__))


class Session:
    def __init__(self, name):
        self.name = name
        self.tech = Tech()
        self.design = Design(self.tech)
        self.tcl(f"source {SCRIPTS}/load.tcl; read_lefs")

    def fail(self, message):
        print(f"{self.name}: ERROR: {message}")
        sys.exit(1)

    def tcl(self, command):
        """A Tcl command of the session; its result, or the script stops."""
        result = self.design.evalTclString(
            f"if {{[catch {{{command}}} message]}} {{set message \"ERROR $message\"}} "
            f"else {{set message \"OK $message\"}}")
        if result is None or not str(result).startswith("OK"):
            self.fail(f"'{command}' failed: {result}")
        return str(result)[3:]

    def read_def(self, path):
        self.tcl(f"read_def {path}")
        return self.design.getBlock()
