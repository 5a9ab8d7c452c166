# Kauri-TRN chip sign-off, the part that both speed grades of a release share:
# the implementation's part, and the design rules as a release runs them
include = ["signoff/kauri_trn_base.toml"]

# The kit's extra rules run on one core and take over an hour on a die this size; a release leaves them out too
[decks]
extra_rules = false
