"""Scan chains traced back from each scan output through buffers, inverters, scan flip-flops and blocks."""

import liberty


class Path:
    def __init__(self, start=None, error=None, flops=None, inversions=0):
        self.start = start
        self.error = error
        self.flops = flops or []
        self.inversions = inversions


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.paths = {}
        self.sources = {}
        self.polarities = {}

    def through(self, cell):
        if ("pass", cell.name) not in self.polarities:
            self.polarities[("pass", cell.name)] = liberty.pass_polarity(cell)
        return self.polarities[("pass", cell.name)]

    def scan(self, cell):
        if ("scan", cell.name) not in self.polarities:
            self.polarities[("scan", cell.name)] = liberty.scan_polarity(cell)
        return self.polarities[("scan", cell.name)]

    def pin_bits(self, instance):
        """(pin, bit name inside the master, net bit, direction) for each connected bit of an instance."""
        cell = self.cells.get(instance.master)
        module = self.modules.get(instance.master)
        for pin, nets in instance.pins.items():
            if cell is not None:
                direction = cell.directions.get(pin)
                inner = [pin] * len(nets)
            elif module is not None:
                direction = module.ports.get(pin)
                inner = module.port_bits(pin)
                if len(inner) != len(nets):
                    raise ValueError(f"{instance.name}: pin {pin} of {instance.master} has {len(inner)} bits "
                                     f"and {len(nets)} connections")
            else:
                direction = None
                inner = [pin] * len(nets)
            for bit, net in zip(inner, nets):
                yield pin, bit, net, direction

    def driver_map(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}
        unknown = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.port_bits(port):
                    drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for instance in module.instances:
            for pin, bit, net, direction in self.pin_bits(instance):
                if direction == "output":
                    drivers[net] = ("instance", instance, pin, bit)
                elif direction is None:
                    unknown.setdefault(net, []).append(f"{instance.master} {instance.name} pin {pin}")
        self.drivers[name] = (drivers, unknown)
        return self.drivers[name]

    def trace(self, name, end):
        """Path from an input port of module name back to net bit end, through the scan path."""
        key = (name, end)
        if key in self.paths:
            return self.paths[key]
        drivers, unknown = self.driver_map(name)
        items = []
        seen = set()
        bit = end
        while True:
            if bit in seen:
                path = Path(error=f"loop at net {bit}")
                break
            seen.add(bit)
            if bit.startswith("1'b"):
                path = Path(error=f"tied to constant {bit[-1]}")
                break
            driver = drivers.get(bit)
            if driver is None:
                where = "; ".join(unknown.get(bit, [])) or "nothing"
                path = Path(error=f"net {bit} has no known driver (connected to {where})")
                break
            if driver[0] == "port":
                path = Path(start=bit)
                break
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, instance, pin, inner = driver
            cell = self.cells.get(instance.master)
            if cell is not None:
                through = self.through(cell)
                if through:
                    if not instance.pins.get(through[0]):
                        path = Path(error=f"input {through[0]} of {instance.name} is not connected")
                        break
                    items.append(("stage", through[1]))
                    bit = instance.pins[through[0]][0]
                    continue
                scan = self.scan(cell)
                if scan and scan[0] == pin:
                    if not instance.pins.get("SI"):
                        path = Path(error=f"SI of {instance.name} is not connected")
                        break
                    items.append(("flop", instance.name, scan[1]))
                    bit = instance.pins["SI"][0]
                    continue
                path = Path(error=f"net {bit} is driven by {instance.master} {instance.name} pin {pin}, "
                                  f"which is no buffer, inverter or scan output")
                break
            inside = self.trace(instance.master, inner)
            if inside.error:
                path = Path(error=f"inside {instance.name} ({instance.master}): {inside.error}")
                break
            items.append(("block", instance.name, inside))
            port = inside.start.split("[")[0]
            bits = self.modules[instance.master].port_bits(port)
            nets = instance.pins.get(port)
            if not nets:
                path = Path(error=f"{instance.name} pin {port} is not connected")
                break
            bit = nets[bits.index(inside.start)]

        parity = 0
        flops = []
        for item in reversed(items):
            if item[0] == "stage":
                parity += item[1]
            elif item[0] == "flop":
                flops.append((item[1], parity))
                parity += item[2]
            else:
                for flop, before in item[2].flops:
                    flops.append((f"{item[1]}/{flop}", parity + before))
                parity += item[2].inversions
        path.flops = flops
        path.inversions = parity
        self.paths[key] = path
        return path

    def source(self, name, bit):
        """(input port bit or None, inverted) that drives net bit through buffers and inverters."""
        key = (name, bit)
        if key in self.sources:
            return self.sources[key]
        drivers, _ = self.driver_map(name)
        inverted = False
        found = None
        for _ in range(256):
            driver = drivers.get(bit)
            if driver is None:
                break
            if driver[0] == "port":
                found = bit
                break
            if driver[0] == "assign":
                bit = driver[1]
                continue
            cell = self.cells.get(driver[1].master)
            through = self.through(cell) if cell is not None else None
            if not through:
                break
            inverted ^= through[1]
            if not driver[1].pins.get(through[0]):
                break
            bit = driver[1].pins[through[0]][0]
        self.sources[key] = (found, inverted)
        return found, inverted

    def scan_flops(self, name, prefix=""):
        """Every scan flip-flop under module name, and every other storage cell, by full instance name."""
        scan, other = [], []
        for instance in self.modules[name].instances:
            cell = self.cells.get(instance.master)
            full = prefix + instance.name
            if instance.master in self.modules:
                inner_scan, inner_other = self.scan_flops(instance.master, full + "/")
                scan.extend(inner_scan)
                other.extend(inner_other)
            elif cell is not None and self.scan(cell):
                scan.append(full)
            elif cell is not None and cell.storage:
                other.append(f"{full} ({instance.master})")
        return scan, other

    def enable_faults(self, name, enable="scan_en", prefix=""):
        """Scan flip-flops and blocks whose scan enable does not follow the enable port uninverted."""
        faults = []
        for instance in self.modules[name].instances:
            full = prefix + instance.name
            cell = self.cells.get(instance.master)
            if instance.master in self.modules:
                pin = enable
                faults.extend(self.enable_faults(instance.master, enable, full + "/"))
            elif cell is not None and self.scan(cell):
                pin = "SE"
            else:
                continue
            nets = instance.pins.get(pin)
            if not nets:
                faults.append(f"{full}: {pin} is not connected")
                continue
            found, inverted = self.source(name, nets[0])
            if found != enable or inverted:
                what = "inverted " if found == enable else ""
                faults.append(f"{full}: {pin} is driven by {what}{found or 'logic or nothing'}, not {enable}")
        return faults
