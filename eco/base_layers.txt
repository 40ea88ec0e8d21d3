# Base layers of release 1.2's top: every instance's master, place and orientation, fill included,
# written by flow/eco/base_digest.py from build/dte_top/6_final.def of the release run at 7c317ad (runs/r21)
sha256 dd08939c478ea2d2d37419b6f42a01fbe984cac887a7f1158ad990d504b533f5 instances 149011 fill 135179
