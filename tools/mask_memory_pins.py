import re
import sys

# mask_memory_pins.py IN OUT: each memory's address and write data pins, anded with the enable of their port
masked = {"A_ADDR": ("A_MEN", 8), "B_ADDR": ("B_MEN", 8), "B_DIN": ("B_MEN", 16)}
text = open(sys.argv[1]).read()


def bits(expr, width):
    expr = expr.strip()
    if expr.startswith("{"):
        parts = [part.strip() for part in expr[1:-1].split(",")]
    else:
        match = re.fullmatch(r"(\\\S+ |[A-Za-z_]\w*)(?:\[(\d+):(\d+)\])?", expr + (" " if expr.startswith("\\") else ""))
        if not match:
            sys.exit(f"mask_memory_pins: can't split {expr!r}")
        high, low = (int(match.group(2)), int(match.group(3))) if match.group(2) else (width - 1, 0)
        name = match.group(1).rstrip()
        parts = [f"{name} [{bit}]" if name.startswith("\\") else f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
    if len(parts) != width:
        sys.exit(f"mask_memory_pins: {expr!r} has {len(parts)} bits, not {width}")
    return parts


count = 0


def mask(instance):
    global count
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", instance.group(0)))
    lines = []
    body = instance.group(0)
    for pin, (enable, width) in masked.items():
        outputs = []
        for bit in bits(pins[pin], width):
            net = f"memory_pin_mask_{count}"
            count += 1
            lines.append(f"  wire {net};\n  sg13g2_and2_1 {net}_cell (.A({bit} ), .B({pins[enable]} ), .X({net}));\n")
            outputs.append(net)
        body = body.replace(f".{pin}({pins[pin]})", f".{pin}({{ {', '.join(outputs)} }})")
    return "".join(lines) + body


text, instances = re.subn(r"^\s*RM_IHPSG13_2P_256x16_c2_bm_bist\s.*?\);", mask, text, flags=re.S | re.M)
open(sys.argv[2], "w").write(text)
print(f"memory pins masked in {instances} instances")
