#!/usr/bin/env python3
"""Detailed-routing memory gate for flow steps run side by side by hand.

    python3 scripts/drgate.py > drgate.log &     (DRGATE_BUDGET_GB, default 40)

Every 3 s it finds each openroad.bin process on the machine and reads its
log (the tee under the process's LOG_DIR). Once the log shows "DRT-0194
Start detail routing", the process counts as routing until it exits, with
the peak memory of its level's detailed routing (slice 30 GB, about 29 GB in
runs 27 to 35 at 8 threads; a top 19 GB, about 18.6 GB in runs 32 to 37).
A process that starts routing is stopped (SIGSTOP) before its memory grows,
and continued (SIGCONT) in the order of arrival once the admitted ones leave
room for it in the budget: the slice routes alone, two tops route together.
The machine has 47 GB and no swap, and a step killed for want of memory
would be lost. A pause should change nothing in the result, since the
router's output depends on its input and thread count only; run 38 compares
each step that waited with its recorded run. make signoff does not use the
gate: it runs the slice's rounds alone and then the two tops.
"""
import os, signal, sys, time, re

BUDGET = float(os.environ.get("DRGATE_BUDGET_GB", "40"))
CLASS = {"fecd_slice": 30.0}
DEFAULT = 19.0
admitted = {}   # pid -> GB
waiting = []    # pids in order
seen_log = {}   # pid -> log path

def log(msg):
    print(time.strftime("%H:%M:%S"), msg, flush=True)

def environ(pid):
    try:
        with open(f"/proc/{pid}/environ", "rb") as f:
            return dict(kv.split(b"=", 1) for kv in f.read().split(b"\0") if b"=" in kv)
    except OSError:
        return None

def procs():
    out = {}
    for d in os.listdir("/proc"):
        if not d.isdigit():
            continue
        try:
            with open(f"/proc/{d}/comm") as f:
                comm = f.read().strip()
            with open(f"/proc/{d}/cmdline", "rb") as f:
                cmd = f.read().split(b"\0")
        except OSError:
            continue
        out[int(d)] = (comm, cmd)
    return out

def find_log(pid, env, allp):
    logdir = env.get(b"LOG_DIR", b"").decode()
    if not logdir:
        return None
    logdir = os.path.realpath(logdir)
    cands = []
    for p, (comm, cmd) in allp.items():
        if comm == "tee":
            for a in cmd[1:]:
                a = a.decode(errors="replace")
                if a.startswith("/") and os.path.realpath(os.path.dirname(a)) == logdir:
                    cands.append((p, a))
    if not cands:
        return None
    return max(cands)[1]

def routing(path):
    try:
        with open(path, "rb") as f:
            return b"DRT-0194" in f.read()
    except OSError:
        return False

while True:
    allp = procs()
    live = {p for p, (comm, _) in allp.items() if comm == "openroad.bin"}
    for p in list(admitted):
        if p not in live:
            log(f"pid {p} ended, frees {admitted.pop(p)} GB")
    waiting[:] = [p for p in waiting if p in live]
    for p in sorted(live):
        if p in admitted or p in waiting:
            continue
        env = environ(p)
        if env is None:
            continue
        path = seen_log.get(p) or find_log(p, env, allp)
        if path is None:
            continue
        seen_log[p] = path
        if routing(path):
            waiting.append(p)
            name = env.get(b"DESIGN_NAME", b"?").decode()
            os.kill(p, signal.SIGSTOP)
            log(f"pid {p} ({name}, {path}) starts detailed routing: stopped, in line")
    while waiting:
        p = waiting[0]
        name = environ(p).get(b"DESIGN_NAME", b"?").decode() if environ(p) else "?"
        gb = CLASS.get(name, DEFAULT)
        if sum(admitted.values()) + gb <= BUDGET:
            waiting.pop(0)
            admitted[p] = gb
            os.kill(p, signal.SIGCONT)
            log(f"pid {p} ({name}) admitted, {sum(admitted.values())} GB of {BUDGET} in use")
        else:
            break
    time.sleep(3)
