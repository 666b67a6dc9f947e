# Detailed routing slot

import fcntl
import os
import sys
import time

if len(sys.argv) < 3:
    sys.exit("usage: python3 flow/route_slot.py SLOT_FOLDER COMMAND...")
folder, command = sys.argv[1], sys.argv[2:]
slots = sorted(os.path.join(folder, name) for name in os.listdir(folder)) if os.path.isdir(folder) else []
if not slots:
    sys.exit(f"route: no routing slots in {folder}")

# Wait for a free slot
# The lock stays on the open file through exec, so the slot frees when the
# router exits, however it ends.
started = time.time()
reported = False
while True:
    for path in slots:
        handle = os.open(path, os.O_RDWR)
        try:
            fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
        except BlockingIOError:
            os.close(handle)
            continue
        os.set_inheritable(handle, True)
        print(f"route: slot {os.path.basename(path)} taken after {time.time() - started:.0f} s", flush=True)
        os.execvp(command[0], command)
    if not reported:
        print(f"route: all {len(slots)} routing slots in use, waiting", flush=True)
        reported = True
    time.sleep(15)
