"""usage: software_rule.py MODEL_FOLDER OUT_FOLDER"""

import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    model_folder, out_folder = sys.argv[1:]
    sys.path.insert(0, model_folder)
    import make_cases as cases

    draw_slots = 16
    tiles = cases.RandomTiles(1000 + list(cases.CASES).index("frames"), 0.4)
    first = cases.Camera((2.0, 1.0, -6.0), yaw=0.3, pitch=0.05, wlog=11, hlog=10, handle=0x0B5A)
    second = cases.Camera((-1.5, 0.5, -4.0), yaw=-0.2, pitch=0.1, wlog=10, hlog=9, handle=0x0C17)

    def start(name):
        # bank 1 active with the first camera, bank 0 free as the shadow
        case = cases.Case(name, draw_slots, tiles.texel)
        case.program(first, [65535] * draw_slots)
        case.kept(slot=0, frame_start=1)
        case.drain()
        case.read(0x004)
        return case

    def stalled_frame(case, frame_slot):
        # 561 survivors and a frame start, all taken while the dispatch port is stalled, so that the frame
        # start waits in the intake buffer of a design that takes its bank there
        case.disp_ready(0)
        for _ in range(561):
            case.kept(slot=frame_slot - 1)
        case.kept(slot=frame_slot, frame_start=1)
        case.idle(300)

    def shadow_writes(case, camera):
        # the shadow bank is free and no cluster in flight uses it, so the writes are made behind the stall
        for address, data in camera.registers() + [(0x200 + 4 * slot, 60000) for slot in range(draw_slots)]:
            if case.unit.write(address, data):
                raise ValueError(f"{case.name}: shadow write refused")
            case.record(cases.APB_WRITE, data, address)

    def finish(case):
        case.read_counters()
        case.read_slots(range(8))
        case.read(0x004)
        return case

    # a frame start without a commit, then the next frame's bank written and committed under the rule
    rule = start("software_rule")
    stalled_frame(rule, 4)
    shadow_writes(rule, second)
    rule.idle(700)
    rule.disp_ready(100)
    rule.drain()
    rule.read(0x01C)
    rule.read(0x004)
    rule.commit()
    rule.read(0x004)
    rule.kept(slot=6, frame_start=1)
    rule.kept(slot=7)
    rule.drain()
    rule.read(0x004)

    # two loaded banks committed in turn, the second commit after STATUS shows the lock taken
    rule.commit()
    rule.read(0x004)
    stalled_frame(rule, 9)
    rule.idle(700)
    rule.disp_ready(100)
    rule.drain()
    rule.read(0x004)
    rule.commit()
    rule.read(0x004)
    rule.kept(slot=11, frame_start=1)
    rule.drain()
    finish(rule)

    # the former rule kept: COMMIT about 1,000 cycles after the handshake of a frame start without one
    nocommit = start("nocommit_commit")
    stalled_frame(nocommit, 4)
    shadow_writes(nocommit, second)
    nocommit.idle(700)
    nocommit.commit()
    nocommit.disp_ready(100)
    nocommit.drain()
    nocommit.read(0x01C)
    nocommit.read(0x004)
    nocommit.kept(slot=6, frame_start=1)
    nocommit.drain()
    finish(nocommit)

    # the former rule kept: both banks loaded, no shadow write, and a second COMMIT while the committed frame start waits
    lost = start("lost_commit")
    for address, data in second.registers():
        lost.write(address, data)
    for slot in range(draw_slots):
        lost.write(0x200 + 4 * slot, 60000)
    lost.write(0x008, 1)
    lost.read(0x004)
    stalled_frame(lost, 4)
    lost.idle(700)
    lost.commit()
    lost.disp_ready(100)
    lost.drain()
    lost.read(0x004)
    lost.kept(slot=6, frame_start=1)
    lost.drain()
    finish(lost)

    # release 1.0 gives 0 in bit 56 of every entry
    for case in (rule, nocommit, lost):
        for folder, mask in (("handshake", ~0), ("release10", ~(1 << 56))):
            os.makedirs(os.path.join(out_folder, folder), exist_ok=True)
            saved = list(case.unit.dispatch)
            case.unit.dispatch[:] = [entry & mask for entry in saved]
            records, entries, tiles_used = case.save(os.path.join(out_folder, folder))
            case.unit.dispatch[:] = saved
            case.records.pop()
        print(f"software_rule: {case.name}, {records} records, {entries} dispatch entries, {tiles_used} tiles")


main()
