# The old restart rule with the ring's bound on unfetched samples taken out,
# so only the output check can see the skipped sample.
s/^    behind         := unfetched_next > CAPACITY;$/    behind         := false;/
s/^    if unfetched > CAPACITY then$/    if false then/
/^invariant "the read side never passes a sample that was never fetched"$/,/^$/d
