"""Helpers for the OpenDB Python stages, run under openroad -python."""

import os

from openroad import Design, Tech

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
BUILD_DIR = os.environ["BUILD_DIR"]
DESIGN_NAME = os.environ["DESIGN_NAME"]


class Session:
    def __init__(self):
        self.tech = Tech()
        self.design = Design(self.tech)
        self.tcl(f"source {ROOT}/flow/common/openroad.tcl")

    # evalTclString swallows Tcl errors, so every command goes through catch
    def tcl(self, command):
        result = self.design.evalTclString(
            "if {[catch {%s} flow_result]} {set flow_result \"ERROR $flow_result\"} "
            "else {set flow_result \"OK $flow_result\"}" % command)
        status, _, value = result.partition(" ")
        if status != "OK":
            raise RuntimeError(f"Tcl: {command}: {value}")
        return value

    def setting(self, name):
        return self.tcl(f"set ::{name}")

    def load(self, stage):
        self.tcl(f"read_db {BUILD_DIR}/{stage}.odb")
        return self.block()

    def save(self, stage):
        self.tcl(f"write_db {BUILD_DIR}/{stage}.odb")

    def block(self):
        return self.design.getBlock()

    def um(self, value):
        return self.design.micronToDBU(value)

    def dbu(self):
        return self.block().getDbUnitsPerMicron()
