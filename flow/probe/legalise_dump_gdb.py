# ============================================================================
# legalise_dump_gdb.py : gdb side of legalise_dump.sh
# ============================================================================
import os

import gdb

gdb.execute("thread 1")
frames, frame = [], gdb.newest_frame()
while frame is not None and len(frames) < 6:
    frames.append(frame.name() or "?")
    frame = frame.older()
busy = any(word in name for name in frames for word in ("malloc", "free", "alloc", "_int_", "tcache", "lll_lock"))
if busy:
    print("probe: stopped in the allocator,", frames[0])
else:
    state = int(gdb.parse_and_eval("((int(*)(void))PyGILState_Ensure)()"))
    probe = os.environ["PROBE_DIR"]
    command = ("if 'snapshot' not in globals():\\n"
               "    probe_attached = True\\n"
               f"    probe_flow = '{os.path.dirname(probe)}'\\n"
               f"    exec(open('{probe}/legalise_probe.py').read())\\n"
               f"probe_out = '{os.environ['PROBE_OUT']}'\\n"
               "snapshot()\\n")
    status = int(gdb.parse_and_eval(f'((int(*)(const char*))PyRun_SimpleString)("{command}")'))
    gdb.parse_and_eval(f"((void(*)(int))PyGILState_Release)({state})")
    print("probe: snapshot written" if status == 0 else f"probe: snapshot() failed with {status}")
gdb.execute("detach")
