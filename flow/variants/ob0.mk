# ob on the release 1.1 RTL, for comparison with the changed data flow
include flow/variants/ob.mk
