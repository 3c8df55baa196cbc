# included when no generated power.macro_mw is given: every slice then counts
# at the power of the slice's own main run
