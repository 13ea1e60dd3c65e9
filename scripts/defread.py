import gzip
import re


def _open(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def unescape(name):
    return name.replace("\\", "")


# LEF

class Lef:
    def __init__(self, paths):
        self.layers = []          # routing layers, bottom up
        self.directions = {}      # layer -> HORIZONTAL or VERTICAL
        self.macros = {}
        for path in paths:
            with _open(path) as handle:
                self._read(handle.read())

    def _read(self, text):
        layer = None
        layer_is_routing = False
        macro = None
        pin = None
        port_layer = None
        for line in text.splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]

            # layers
            if key == "LAYER" and macro is None and len(words) >= 2 and words[-1] != ";":
                layer = words[1]
                layer_is_routing = False
                continue
            if layer is not None:
                if key == "TYPE":
                    layer_is_routing = words[1] == "ROUTING"
                    if layer_is_routing and layer not in self.layers:
                        self.layers.append(layer)
                elif key == "DIRECTION" and layer_is_routing:
                    self.directions[layer] = words[1]
                elif key == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                continue

            # macros and their pins
            if key == "MACRO":
                macro = {"name": words[1], "class": "", "width": 0.0, "height": 0.0,
                         "origin": (0.0, 0.0), "pins": {}}
                self.macros[words[1]] = macro
            elif macro is None:
                continue
            elif pin is not None:
                if key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
                elif key == "LAYER":
                    port_layer = words[1]
                elif key == "RECT" and port_layer is not None:
                    x0, y0, x1, y1 = (float(v) for v in words[1:5])
                    pin["rects"].append((port_layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif key == "END" and len(words) > 1 and words[1] == pin["name"]:
                    pin = None
                    port_layer = None
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif key == "CLASS":
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif key == "SIZE":
                macro["width"] = float(words[1])
                macro["height"] = float(words[3])
            elif key == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
                macro = None

    def layer_index(self, name):
        if name in self.layers:
            return self.layers.index(name)
        return None


def read_lef_sizes(paths):
    """Macro name -> (width, height, class) in microns."""
    lef = Lef(paths)
    return {name: (m["width"], m["height"], m["class"]) for name, m in lef.macros.items()}


# ORIENTATION

def transform(orient, width, height, x, y):
    """A point of a master of the given size, relative to its placed origin."""
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return y, x
    if orient == "FE":
        return height - y, width - x
    raise ValueError(f"unknown orientation {orient}")


def placed_size(orient, width, height):
    if orient in ("W", "E", "FW", "FE"):
        return height, width
    return width, height


# DEF

def _statements(text):
    """Split a DEF section body into statements that start with '-' and end with ';'."""
    body = re.sub(r"#[^\n]*", "", text)
    for chunk in body.split(";"):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].split()


class Def:
    def __init__(self, path):
        with _open(path) as handle:
            text = handle.read()
        self.path = path
        self.design = None
        match = re.search(r"^DESIGN\s+(\S+)", text, re.M)
        if match:
            self.design = match.group(1)
        match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if not match:
            raise ValueError(f"{path}: no UNITS DISTANCE MICRONS line")
        self.dbu = int(match.group(1))
        match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not match:
            raise ValueError(f"{path}: no rectangular DIEAREA")
        x0, y0, x1, y1 = (int(v) / self.dbu for v in match.groups())
        self.die = (x0, y0, x1, y1)
        self.rows = self._rows(text)
        self.tracks = self._tracks(text)
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.pins = self._pins(self._section(text, "PINS"))
        self.blockages = self._section(text, "BLOCKAGES", required=False)
        self.nets_text = self._section(text, "NETS", required=False)
        self.special_text = self._section(text, "SPECIALNETS", required=False)
        self._nets = None

    @staticmethod
    def _section(text, name, required=True):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        if not match:
            if required:
                raise ValueError(f"no {name} section")
            return ""
        return match.group(1)

    def _rows(self, text):
        rows = []
        for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
            rows.append({"site": site, "x": int(x) / self.dbu, "y": int(y) / self.dbu,
                         "count": int(count_x), "step": int(step_x) / self.dbu})
        return rows

    def _tracks(self, text):
        """(layer, axis) -> (start, step) in microns; axis X gives vertical tracks."""
        tracks = {}
        for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
            axis, start, count, step, layer = match.groups()
            tracks.setdefault((layer, axis), (int(start) / self.dbu, int(step) / self.dbu))
        return tracks

    def _components(self, body):
        components = {}
        for words in _statements(body):
            name, master = words[0], words[1]
            entry = {"master": master, "status": None, "x": None, "y": None, "orient": None,
                     "source": None, "halo": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    entry["status"] = word
                    entry["x"] = int(words[index + 2]) / self.dbu
                    entry["y"] = int(words[index + 3]) / self.dbu
                    entry["orient"] = words[index + 5]
                elif word == "SOURCE":
                    entry["source"] = words[index + 1]
                elif word == "HALO":
                    values = [w for w in words[index + 1:index + 6] if w.lstrip("-").isdigit()]
                    entry["halo"] = tuple(int(v) / self.dbu for v in values[:4])
            components[unescape(name)] = entry
        return components

    def _pins(self, body):
        pins = {}
        for words in _statements(body):
            name = unescape(words[0])
            entry = {"net": None, "layer": None, "rect": None, "x": None, "y": None,
                     "orient": None, "use": None, "direction": None}
            for index, word in enumerate(words):
                if word == "NET" and index > 0 and words[index - 1] == "+":
                    entry["net"] = unescape(words[index + 1])
                elif word == "LAYER":
                    entry["layer"] = words[index + 1]
                    numbers = [w for w in words[index + 2:index + 10] if w.lstrip("-").isdigit()]
                    entry["rect"] = tuple(int(v) / self.dbu for v in numbers[:4])
                elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                    entry["x"] = int(words[index + 2]) / self.dbu
                    entry["y"] = int(words[index + 3]) / self.dbu
                    entry["orient"] = words[index + 5]
                elif word == "USE":
                    entry["use"] = words[index + 1]
                elif word == "DIRECTION":
                    entry["direction"] = words[index + 1]
            pins[name] = entry
        return pins

    @property
    def nets(self):
        """Net name -> list of (instance, pin); a port appears as ('PIN', name)."""
        if self._nets is None:
            self._nets = {}
            for words in _statements(self.nets_text):
                name = unescape(words[0])
                members = []
                index = 1
                while index + 3 < len(words) + 1 and index < len(words) and words[index] == "(":
                    members.append((unescape(words[index + 1]), unescape(words[index + 2])))
                    index += 4
                self._nets[name] = members
        return self._nets

    def wire_layers(self):
        """Every layer named in the regular and special wiring."""
        layers = set()
        for text in (self.nets_text, self.special_text):
            for match in re.finditer(r"(?:ROUTED|FIXED|COVER|NEW|RECT|POLYGON|SHIELD\s+\S+)\s+(\S+)", text):
                layers.add(match.group(1))
        return layers


# SCAN TRACE

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND2 = re.compile(r"^AND2x")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")


class Connectivity:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.nets = design.nets
        self.pin_net = {}
        for net, members in self.nets.items():
            for member in members:
                self.pin_net[member] = net

    def master(self, instance):
        return self.lef.macros.get(self.design.components[instance]["master"])

    def direction(self, instance, pin):
        master = self.master(instance)
        if master is None or pin not in master["pins"]:
            return None
        return master["pins"][pin]["direction"]

    def output_of(self, instance):
        master = self.master(instance)
        for name, pin in master["pins"].items():
            if pin["direction"] == "OUTPUT" and (instance, name) in self.pin_net:
                return self.pin_net[(instance, name)]
        return None

    def scan_sinks(self, net, inversions=0, depth=0):
        """Scan inputs reached from a net through buffers: (kind, name, inversions)."""
        found = []
        if depth > 64:
            return found
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin, inversions))
                continue
            master_name = self.design.components[instance]["master"]
            master = self.lef.macros.get(master_name)
            if master is None:
                continue
            if master["class"].startswith("BLOCK"):
                if pin.startswith("scan_in"):
                    found.append(("block", (instance, pin), inversions))
                continue
            if pin == "SI" and master_name.startswith("SDF"):
                found.append(("flop", instance, inversions))
            elif BUFFER.match(master_name) or INVERTER.match(master_name):
                if self.direction(instance, pin) != "INPUT":
                    continue
                output = self.output_of(instance)
                if output is not None:
                    step = 1 if INVERTER.match(master_name) else 0
                    found += self.scan_sinks(output, inversions + step, depth + 1)
            elif AND2.match(master_name) and pin in ("A", "B"):
                # A scan output gate passes the chain when its other input
                # follows scan_en, which is 1 in shift.
                other = self.pin_net.get((instance, "B" if pin == "A" else "A"))
                output = self.output_of(instance)
                if output is not None and self.parity_from_port(other, "scan_en", {}) == 0:
                    found += self.scan_sinks(output, inversions, depth + 1)
        return found

    def trace(self, port):
        """Follow one chain from a scan_in port: flop count, end, inversions and the fault if any."""
        net = self.pin_net.get(("PIN", port))
        flops = 0
        inversions = 0
        blocks = []
        seen = set()
        while True:
            if net is None:
                return flops, None, inversions, blocks, "unconnected net"
            sinks = self.scan_sinks(net)
            if len(sinks) != 1:
                what = "no scan input or port" if not sinks else f"{len(sinks)} scan inputs"
                return flops, None, inversions, blocks, f"{what} after {flops} flops"
            kind, name, steps = sinks[0]
            inversions += steps
            if kind == "port":
                return flops, name, inversions, blocks, None
            if kind == "block":
                instance, pin = name
                blocks.append((instance, pin))
                net = self.pin_net.get((instance, pin.replace("scan_in", "scan_out")))
                continue
            if name in seen:
                return flops, None, inversions, blocks, f"loop at {name}"
            seen.add(name)
            flops += 1
            inversions += 1      # every scan flop has QN only
            net = self.pin_net.get((name, "QN"))

    def parity_from_port(self, net, port, memo, depth=0):
        """Inversions mod 2 from a port to a net through buffers and inverters, None if not driven so."""
        if net is None:
            return None
        if net not in memo:
            memo[net] = None
            members = self.nets.get(net, [])
            if ("PIN", port) in members:
                memo[net] = 0
            elif depth < 64:
                for instance, pin in members:
                    if instance == "PIN" or self.direction(instance, pin) != "OUTPUT":
                        continue
                    master_name = self.design.components[instance]["master"]
                    if BUFFER.match(master_name) or INVERTER.match(master_name):
                        parity = self.parity_from_port(self.pin_net.get((instance, "A")), port, memo, depth + 1)
                        if parity is not None:
                            memo[net] = parity ^ (1 if INVERTER.match(master_name) else 0)
        return memo[net]
