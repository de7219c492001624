"""Cell classes from the kit's Liberty files."""

import re

from layout import read_text

TOKEN = re.compile(
    r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)'
    r'|\bpin\s*\(\s*"?([\w$\[\]]+)"?\s*\)'
    r'|\bdirection\s*:\s*"?(\w+)"?'
    r'|\bfunction\s*:\s*"([^"]*)"'
    r'|\bclock\s*:\s*"?(true)"?'
    r'|\b(ff|latch)\s*\('
    r'|\b(clock_gating_integrated_cell)\s*:')


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.register = False
        self.latch = False
        self.clock_gate = False

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "input"]

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "output"]

    def clock_pins(self):
        return [name for name, pin in self.pins.items() if pin.get("clock")]

    def sequential(self):
        return self.register or self.latch

    def buffer_or_inverter(self):
        """One input and one output whose function is that input or its complement."""
        inputs, outputs = self.inputs(), self.outputs()
        if self.sequential() or self.clock_gate or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.pins[outputs[0]].get("function", "").replace(" ", "")
        if function == inputs[0] or function == f"({inputs[0]})":
            return "buffer"
        if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"{inputs[0]}'"):
            return "inverter"
        return None


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell, pin = None, None
        for match in TOKEN.finditer(read_text(path)):
            cell_name, pin_name, direction, function, clock, sequential, gate = match.groups()
            if cell_name:
                cell = Cell(cell_name)
                cells[cell_name] = cell
                pin = None
            elif cell is None:
                continue
            elif pin_name:
                pin = cell.pins.setdefault(pin_name, {"direction": None})
            elif direction and pin is not None:
                pin["direction"] = direction
            elif function is not None and pin is not None:
                pin["function"] = function
            elif clock and pin is not None:
                pin["clock"] = True
            elif sequential == "ff":
                cell.register = True
            elif sequential == "latch":
                cell.latch = True
            elif gate:
                cell.clock_gate = True
    return cells
