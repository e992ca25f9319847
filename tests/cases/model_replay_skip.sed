# A replay always restarts at the oldest valid sample, so with more samples
# unfetched than the ring keeps valid the restart beat skips the oldest.
s/^    behind         := unfetched_next > CAPACITY;$/    behind         := false;/
s/^    if unfetched > CAPACITY then$/    if false then/
