# ==========================================================================
# no_assertions.sed : concurrent assertions out of a proof copy
# ==========================================================================

/^  property /,/^  endproperty/d
/^  assert property /d
