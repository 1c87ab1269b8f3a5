# One own check of a release layout, run by the make of the release tree with this file added, so that the
# check takes the tree's own arguments for that layout (make signoff RELEASE=1.1).
.PHONY: release-own-check
release-own-check:
	$(MAKE) -f $(ROOT)/Makefile $(CHECK) $(OWN_ARGS)
