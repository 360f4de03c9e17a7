#!/bin/sh
# field_image.sh build <golden .config|.bit> <field .config|.bit> <output directory>
# field_image.sh check <output directory>
set -eu

mode=${1:?usage: field_image.sh build <golden> <field> <directory> | check <directory>}
root=$(cd "$(dirname "$0")/.." && pwd)

if [ "$mode" = build ]; then
  golden=${2:?golden image missing}
  field=${3:?field image missing}
  out=${4:?output directory missing}
  for input in "$golden" "$field"; do
    [ -s "$input" ] || { echo "field_image: $input missing" >&2; exit 1; }
  done
  mkdir -p "$out"
  rm -f "$out/golden.bit" "$out/field.bit" "$out/flash.bin" "$out/field_update.bin"

  # packing
  # both images are compressed, because the block RAM contents make this
  # design too large for its 2 MiB slot uncompressed. The field image names
  # the golden slot as its next boot address, and the golden image names 0.
  case "$golden" in
    *.config) ecppack --compress --freq 38.8 "$golden" "$out/golden.bit" ;;
    *.bit) cp "$golden" "$out/golden.bit" ;;
    *) echo "field_image: $golden is neither .config nor .bit" >&2; exit 1 ;;
  esac
  case "$field" in
    *.config) ecppack --compress --freq 38.8 --bootaddr 0x200000 "$field" "$out/field.bit" ;;
    *.bit) cp "$field" "$out/field.bit" ;;
    *) echo "field_image: $field is neither .config nor .bit" >&2; exit 1 ;;
  esac

  field_size=$(wc -c < "$out/field.bit")
  golden_size=$(wc -c < "$out/golden.bit")
  if [ "$field_size" -gt 2096896 ] || [ "$golden_size" -gt 2096896 ]; then
    echo "field_image: $field_size and $golden_size bytes, a slot holds 2096896 after its pad" >&2
    exit 1
  fi

  # layout
  # ecpmulti is not used, because it writes every image uncompressed, but the
  # jump table below is the one that it writes for a golden image at 0x200000
  erased() { head -c "$1" /dev/zero | tr '\000' '\377'; }
  {
    erased 256
    cat "$out/field.bit"
    erased $((2096896 - field_size))
    erased 256
    cat "$out/golden.bit"
    erased $((2096896 - golden_size))
    erased $((0xFFFF00 - 0x400000))

    # jump table
    erased 16
    printf '\377\377\275\263'
    erased 4
    printf '\042\000\000\000\000\000\000\000'
    printf '\176\000\000\000\003\040\000\000'
    erased 216
  } > "$out/flash.bin"
  head -c 2097152 "$out/flash.bin" > "$out/field_update.bin"
elif [ "$mode" = check ]; then
  out=${2:?output directory missing}
else
  echo "field_image: unknown mode $mode" >&2
  exit 1
fi

# structure check
for file in flash.bin field.bit golden.bit; do
  [ -s "$out/$file" ] || { echo "field_image: $out/$file missing" >&2; exit 1; }
done
command -v ecpunpack > /dev/null || { echo "field_image: ecpunpack not found" >&2; exit 1; }

python3 - "$out" "$root/rtl/reg/flash_master.sv" <<'PY'
import os, re, subprocess, sys

out, rtl = sys.argv[1], sys.argv[2]
image = open(os.path.join(out, "flash.bin"), "rb").read()
failures = []


def expect(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


FLASH_SIZE = 1 << 24
GOLDEN_BASE = 0x200000
FREE_BASE = 0x400000
JUMP_TABLE = 0xFFFF00
LFE5U_85F = 0x41113043
PREAMBLE = b"\xff\xff\xbd\xb3"
MCCLK_38_8 = 0x38

# protected blocks in the flash master
source = open(rtl).read()
blocks = {}
for name in ("GOLDEN_FIRST_BLOCK", "GOLDEN_LAST_BLOCK", "JUMP_TABLE_BLOCK"):
    match = re.search(name + r"\s*=\s*8'h([0-9A-Fa-f]{2})", source)
    if not match:
        sys.exit(f"field_image: {name} not found in {rtl}")
    blocks[name] = int(match.group(1), 16)
expect(blocks["GOLDEN_FIRST_BLOCK"] << 16 == GOLDEN_BASE and (blocks["GOLDEN_LAST_BLOCK"] + 1) << 16 == FREE_BASE
       and blocks["JUMP_TABLE_BLOCK"] << 16 == JUMP_TABLE & ~0xFFFF,
       "flash master protects the golden region and the jump table block")

expect(len(image) == FLASH_SIZE, f"image is {len(image)} bytes, the size of a 128 Mbit flash")


def unpack(data, name):
    path = os.path.join(out, name)
    open(path + ".bit", "wb").write(data)
    result = subprocess.run(["ecpunpack", path + ".bit", path + ".config"], capture_output=True, text=True)
    if result.returncode != 0:
        expect(False, f"{name} unpacks ({result.stderr.strip().splitlines()[-1:]})")
        return None, None
    lines = [line for line in open(path + ".config").read().splitlines() if line.strip()]
    boot = [line.split()[-1] for line in lines if line.startswith("word: BOOTADDR")]
    address = int(boot[0], 2) << 16 if boot else 0
    return sorted(line for line in lines if not line.startswith("word: BOOTADDR")), address


def check_region(base, end, reference, name, next_address):
    region = image[base:end]
    expect(region[:256] == b"\xff" * 256, f"{name}: 256 bytes of padding at {base:#08x}")
    expect(region[256:258] == b"\xff\x00", f"{name}: bitstream header at {base + 256:#08x}")
    start = region.find(PREAMBLE)
    expect(256 < start < 512, f"{name}: preamble in the page at {base + 256:#08x}")
    if start < 0:
        return
    idcode = region.find(b"\xe2\x00\x00\x00", start)
    expect(idcode > 0 and int.from_bytes(region[idcode + 4:idcode + 8], "big") == LFE5U_85F,
           f"{name}: device ID is the LFE5U-85F")
    # ecpunpack does not report the configuration clock, so the code that
    # ecppack --freq 38.8 writes into control register 0 is read here
    control = region.find(b"\x22\x00\x00\x00", start)
    expect(control > 0 and region[control + 7] == MCCLK_38_8,
           f"{name}: configuration clock code {MCCLK_38_8:#04x} (38.8 MHz) in control register 0")
    used = len(region.rstrip(b"\xff"))
    expect(used < end - base, f"{name}: {used} bytes used, {end - base - used} bytes spare")
    lines, address = unpack(region[256:], name)
    reference_lines, _ = unpack(open(os.path.join(out, reference), "rb").read(), reference.replace(".bit", "_input"))
    if lines is not None and reference_lines is not None:
        expect(lines == reference_lines, f"{name}: decodes to the configuration of {reference}")
        expect(address == next_address, f"{name}: next boot address {address:#08x}")


check_region(0, GOLDEN_BASE, "field.bit", "field image", GOLDEN_BASE)
check_region(GOLDEN_BASE, FREE_BASE, "golden.bit", "golden image", 0)

expect(image[FREE_BASE:JUMP_TABLE] == b"\xff" * (JUMP_TABLE - FREE_BASE),
       f"{FREE_BASE:#08x} to {JUMP_TABLE - 1:#08x} erased")

# jump table
table = image[JUMP_TABLE:]
expected_table = (b"\xff" * 16 + PREAMBLE + b"\xff" * 4 + b"\x22" + b"\x00" * 7 + b"\x7e\x00\x00\x00\x03"
                  + GOLDEN_BASE.to_bytes(3, "big"))
expect(table[:len(expected_table)] == expected_table, "jump table at 0xffff00: preamble, jump command, read opcode 03h")
expect(int.from_bytes(table[37:40], "big") == GOLDEN_BASE,
       f"jump table points at {int.from_bytes(table[37:40], 'big'):#08x}")
expect(table[len(expected_table):] == b"\xff" * (len(table) - len(expected_table)), "rest of the jump table erased")

update = open(os.path.join(out, "field_update.bin"), "rb").read() if os.path.exists(os.path.join(out, "field_update.bin")) else b""
expect(update == image[:GOLDEN_BASE], "field_update.bin is the field region of the image")

if failures:
    sys.exit(f"field_image: {len(failures)} checks failed")
print("field_image: image structure checked")
PY
