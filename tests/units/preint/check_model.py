"""Model against a floating-point preintegration at a constant rotation rate."""

import os
import sys

import numpy as np

sys.path.insert(0, os.environ.get("MODEL_DIR", os.path.join(os.path.dirname(__file__), "..", "..", "..", "model")))
import srif_preint as pm  # noqa: E402

GYRO = (0.6, -0.4, 0.9)       # rad/s
ACCEL = (0.3, 9.6, -1.2)      # m/s^2
BIAS = (0.01, -0.02, 0.005, 0.05, -0.03, 0.02)
SAMPLES = 20
TOL_ROT = 2e-6                # rotation entries, absolute
TOL_REL = 2e-5                # velocity and position, relative to their norm
TOL_BLOCK = 1e-4              # information of the block, relative to its largest entry


def fixed(x, exp):
    return int(round(x * 2.0 ** (22 - exp))) & 0xFFFFFF


def sample_word(end):
    word = 0
    for i in range(3):
        word |= fixed(GYRO[i], pm.EXP_GYRO) << (24 * i)
        word |= fixed(ACCEL[i], pm.EXP_ACCEL) << (72 + 24 * i)
    return word | (int(end) << 152)


def registers():
    rot = [fixed(v, 0) for v in (0.36, 0.48, -0.8, -0.8, 0.6, 0.0, 0.48, 0.64, 0.6)]
    bias = [fixed(BIAS[i], pm.EXP_GYRO if i < 3 else pm.EXP_ACCEL) for i in range(6)]
    res = [fixed(0.001 * (i - 7), -4) for i in range(15)]
    return {"imu_dt": pm.IMU_DT_RESET, "bias": bias, "rot_i": rot, "residual": res,
            "residual_exp": (-4) & 0xFF, "delta_sel": 0}


def skew(v):
    return np.array([[0, -v[2], v[1]], [v[2], 0, -v[0]], [-v[1], v[0], 0]])


def expm(theta):
    angle = np.linalg.norm(theta)
    k = skew(theta / angle)
    return np.eye(3) + np.sin(angle) * k + (1 - np.cos(angle)) * k @ k


def quantized(regs, data):
    """Inputs as the unit sees them, so that the comparison measures the arithmetic."""
    g = np.array([pm.to_float((pm.field24(data, i), pm.EXP_GYRO)) for i in range(3)])
    a = np.array([pm.to_float((pm.field24(data, 3 + i), pm.EXP_ACCEL)) for i in range(3)])
    b = np.array([pm.to_float((pm.sext(regs["bias"][i], 24), pm.EXP_GYRO if i < 3 else pm.EXP_ACCEL))
                  for i in range(6)])
    dt = pm.to_float(((regs["imu_dt"] >> 1), pm.EXP_DT))
    return g - b[:3], a - b[3:], dt


def float_reference(regs, samples):
    w, a, dt = quantized(regs, sample_word(False))
    R, v, p = np.eye(3), np.zeros(3), np.zeros(3)
    jrg, jvg, jva, jpg, jpa = (np.zeros((3, 3)) for _ in range(5))
    P = np.zeros((15, 15))
    qg, qa = pm.NOISE_GYRO ** 2, pm.NOISE_ACCEL ** 2
    for _ in range(samples):
        A = np.eye(15)
        ra = R @ a
        arx = R @ skew(a)
        A[0:3, 0:3] = np.eye(3) - skew(w * dt)
        A[0:3, 9:12] = -np.eye(3) * dt
        A[3:6, 0:3] = -arx * dt
        A[3:6, 12:15] = -R * dt
        A[6:9, 0:3] = -0.5 * arx * dt * dt
        A[6:9, 3:6] = np.eye(3) * dt
        A[6:9, 12:15] = -0.5 * R * dt * dt
        Q = np.zeros((15, 15))
        Q[0:3, 0:3] = qg * dt * np.eye(3)
        Q[3:6, 3:6] = qa * dt * np.eye(3)
        Q[3:6, 6:9] = Q[6:9, 3:6] = 0.5 * qa * dt * dt * np.eye(3)
        Q[6:9, 6:9] = 0.25 * qa * dt ** 3 * np.eye(3)
        Q[9:12, 9:12] = pm.WALK_GYRO ** 2 * dt * np.eye(3)
        Q[12:15, 12:15] = pm.WALK_ACCEL ** 2 * dt * np.eye(3)
        P = A @ P @ A.T + Q
        jpa = jpa + jva * dt - 0.5 * R * dt * dt
        jpg = jpg + jvg * dt - 0.5 * arx @ jrg * dt * dt
        jva = jva - R * dt
        jvg = jvg - arx @ jrg * dt
        jrg = jrg - skew(w * dt) @ jrg - np.eye(3) * dt
        p = p + v * dt + 0.5 * ra * dt * dt
        v = v + ra * dt
        R = R @ expm(w * dt)
    return R, v, p, P, (jrg, jvg, jva, jpg, jpa)


def float_block(regs, samples, R, v, p, P, jac):
    T = samples * quantized(regs, sample_word(False))[2]
    ri = np.array([pm.to_float((pm.sext(x, 24), 0)) for x in regs["rot_i"]]).reshape(3, 3)
    res = np.array([pm.to_float((pm.sext(x, 24), pm.sext(regs["residual_exp"], 8))) for x in regs["residual"]])
    J = np.zeros((15, 40))
    jrg, jvg, jva, jpg, jpa = jac
    J[0:3, 0:3] = -R.T
    J[3:6, 0:3] = skew(v)
    J[6:9, 0:3] = skew(p)
    J[3:6, 3:6] = -ri.T
    J[6:9, 3:6] = -ri.T * T
    J[6:9, 6:9] = -ri.T
    J[0:3, 9:12], J[3:6, 9:12], J[6:9, 9:12] = -jrg, -jvg, -jpg
    J[3:6, 12:15], J[6:9, 12:15] = -jva, -jpa
    J[9:12, 9:12] = -np.eye(3)
    J[12:15, 12:15] = -np.eye(3)
    J[0:3, 15:18] = np.eye(3)
    J[3:6, 18:21] = ri.T
    J[6:9, 21:24] = ri.T
    J[9:12, 24:27] = np.eye(3)
    J[12:15, 27:30] = np.eye(3)
    J[:, 39] = res
    L = np.linalg.cholesky(P)
    return np.linalg.solve(L, J)


def decode_block(words):
    out = np.zeros((15, 40))
    for q in range(40):
        for w in range(3):
            word = words[3 * q + w]
            e = pm.sext(word >> 120, 8)
            for lane in range(5):
                out[5 * w + lane, q] = pm.sext(word >> (24 * lane), 24) * 2.0 ** (e - 22)
    return out


def main():
    regs = registers()
    unit = pm.Preint()
    for k in range(SAMPLES):
        unit.sample(sample_word(k == SAMPLES - 1), regs)
    delta = [pm.to_float(unit.machine.read(pm.Operand(pm.REG_SLOT, pm.K_SC, t), 0, 0, 0)) for t in range(16)]
    R, v, p, P, jac = float_reference(regs, SAMPLES)
    failures = 0
    err_rot = np.max(np.abs(np.array(delta[0:9]).reshape(3, 3) - R))
    err_v = np.linalg.norm(np.array(delta[9:12]) - v) / np.linalg.norm(v)
    err_p = np.linalg.norm(np.array(delta[12:15]) - p) / np.linalg.norm(p)
    print("rotation error %.3g (limit %.1g)" % (err_rot, TOL_ROT))
    print("velocity error %.3g (limit %.1g)" % (err_v, TOL_REL))
    print("position error %.3g (limit %.1g)" % (err_p, TOL_REL))
    failures += err_rot > TOL_ROT
    failures += err_v > TOL_REL
    failures += err_p > TOL_REL
    words = unit.block(0, regs)
    got = decode_block(words)
    want = float_block(regs, SAMPLES, R, v, p, P, jac)
    # any square root of the information will do, so compare B'B
    info_got, info_want = got.T @ got, want.T @ want
    err_block = np.max(np.abs(info_got - info_want)) / np.max(np.abs(info_want))
    print("block information error %.3g (limit %.1g)" % (err_block, TOL_BLOCK))
    failures += err_block > TOL_BLOCK
    print("%d passed, %d failed" % (4 - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
