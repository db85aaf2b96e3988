"""Checks of model/links.py, and ADC vectors for the front end unit bench's vectors run."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import links  # noqa: E402

errors = 0


def check(condition, message):
    global errors
    if not condition:
        errors += 1
        print(f"MISMATCH {message}")


# Packet encoders
check(links.write_packet(0x02, 0x12345678) == [0x10, 0x02, 0x12, 0x34, 0x56, 0x78], "WRITE bytes")
check(links.read_packet(0x1F) == [0x20, 0x1F], "READ bytes")
check(links.coef_load_packet(1, 0x29A, 0x0123456789ABCDEF)
      == [0x30, 0x06, 0x9A, 0x01, 0x23, 0x45, 0x67, 0x89, 0xAB, 0xCD, 0xEF], "COEF_LOAD bytes")
check(links.coef_read_packet(0, 0x3FF) == [0x40, 0x03, 0xFF], "COEF_READ bytes")

# Register model rules
model = links.RegisterModel()
check(model.write(links.REG_STAGES, 7).refused, "STAGES 7 accepted")
check(not model.write(links.REG_STAGES, 6).refused, "STAGES 6 refused")
check(model.write(links.REG_SPACING, 0x10000).refused, "SPACING 0 accepted")
check(model.write(links.REG_STAGES, 2, datapath_busy=True).refused, "write while busy accepted")
check(model.write(links.REG_CONTROL, 1, datapath_busy=True).refused, "start while busy accepted")
check(model.write(links.REG_CONTROL, 1).start, "start while idle refused")
check(model.write(links.REG_PULSES, 5).refused, "write while running accepted")
check(not model.write(links.REG_CONTROL, 1).start, "run write while running restarted")
check(not model.write(links.REG_CONTROL, 0).refused, "stop refused")
check(model.status() & links.STATUS_REFUSED, "refused flag not set")
model.write(links.REG_STATUS, 0xFFFFFFFF)
check(model.status() == 0, "STATUS not cleared")
outcomes = list(model.packets([0x11] + links.write_packet(links.REG_ADC_LATENCY, 9) + links.read_packet(0x05)))
check(outcomes[0][1].unknown and outcomes[2][1].response == [0xC005, 0, 9], "packet stream")

# TX parser
results = [(-1) ** c * (c * 77777 + 5) for c in range(32)]
words = links.result_frame(4095, results)
items = links.parse_tx([(1, w) for w in words] + [(0, 0)] + [(1, w) for w in links.read_response(0x12, 0xDEADBEEF)] + [(0, 0)]
                       + [(1, w) for w in links.coef_read_response(1, 0x155, 0x0123456789ABCDEF)])
check(len(words) == 49 and words[0] == 0xAFFF, "result frame header")
check(words[1] >> 8 == (results[0] >> 16) & 0xFF, "channel 0 bit 23 first")
check([i.kind for i in items] == ["frame", "register", "coefficient"], "TX items")
check(items[0].results == results and items[1].value == 0xDEADBEEF and items[2].value == 0x0123456789ABCDEF,
      "TX values")

# ADC vectors: a stray ADC_FS, then the ADC moves its frame by 45 bits (the slot lost is slot 1)
# and later by 10 bits (the slot lost is slot 0, and the next slot number looks in sequence)
rng = random.Random(7)
frames = [[rng.randrange(-2**23, 2**23) for _ in range(32)] for _ in range(16)]
idle = [0x5A] * 40
stream = idle + links.serialize_frames(frames[:5], fill=0xA5, stray={(2, 77)})
stream += links.serialize_frames(frames[5:6], fill=0xA5)[:45]
stream += links.serialize_frames(frames[6:10], fill=0xA5)
stream += links.serialize_frames(frames[10:11], fill=0xA5)[:10]
stream += links.serialize_frames(frames[11:], fill=0xA5)

loads = links.receive(stream)
check([load.slot for load in loads[:4]] == [0, 1, 2, 3], "first slots")
check(loads[0].samples == [frames[0][4 * line] for line in range(8)], "slot 0 samples")
frame_starts, transfers = links.hand_over(loads, [0] * len(loads))
check(len(frame_starts) >= 9 and frame_starts[0][1] == 0, "frame starts")
check([load.slot for load in loads if load.reframe] == [0, 0], "first slots after the two reframes not marked")
anchored = [f for _, f in frame_starts]
check(anchored.count(0) == 3, "the two reframes did not each re-anchor the frame count")

if len(sys.argv) > 1:
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    (out / "adc_stream.hex").write_text("".join(f"{0x200 | w:03x}\n" for w in stream))
    (out / "adc_transfers.hex").write_text(
        "".join(f"{(1 << 24) | (t.channel << 19) | (int(t.high) << 18) | (t.data << 6) | t.frame:07x}\n" for t in transfers))
    print(f"vectors: {len(stream)} ADC cycles, {len(transfers)} transfers")

if errors:
    print(f"links model checks: {errors} mismatches")
    sys.exit(1)
print("links model checks: pass")
