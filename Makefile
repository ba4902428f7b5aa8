# implementation flow
include flow/flow.mk
